// Counts of the event toggles of up to 36 sources, held in one block RAM in the Ethernet domain.
module event_counters #(
  parameter int SOURCES = 36
) (
  input  logic               clock,         // ethernet, 125 MHz
  input  logic [SOURCES-1:0] event_toggle,  // asynchronous, every change is one event
  input  logic               read_start,    // one cycle
  input  logic [5:0]         read_source,   // held from read_start until read_done
  output logic               read_done,     // one cycle, READ_CYCLES after read_start
  output logic [15:0]        read_count
);

  // A change sets its pending flag within four cycles, the fourth when the
  // first flop resolves late. Its visit follows within 38 more cycles and
  // the write two cycles after that, and a read in the cycle of the write
  // takes the written count. The benches read both figures.
  /* verilator lint_off UNUSEDPARAM */
  localparam int READ_CYCLES = 4;
  localparam int LAG_CYCLES = 44;
  /* verilator lint_on UNUSEDPARAM */

  // A source is read again no sooner than SOURCES cycles after its last
  // read, and its write lands two cycles after that read.
  if (SOURCES < 3 || SOURCES > 36) begin : source_count_check
    $error("event_counters serves 3 to 36 sources");
  end

  // REGISTERS WITHOUT RESET
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [SOURCES-1:0] toggle_meta = '0;
  (* async_reg = "true" *) logic [SOURCES-1:0] toggle_stable = '0;
  logic [SOURCES-1:0] toggle_last = '0;
  logic [SOURCES-1:0] pending = '0;
  logic [5:0]         scan_source = '0;
  logic [SOURCES-1:0] scan_select = SOURCES'(1);  // one-hot copy of scan_source
  logic               fetch_valid = 1'b0;
  logic               write_valid = 1'b0;
  logic               host_fetch = 1'b0;
  logic               host_fetched = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // SYNCHRONIZERS
  always_ff @(posedge clock) begin
    toggle_meta   <= event_toggle;
    toggle_stable <= toggle_meta;
    toggle_last   <= toggle_stable;
  end

  // HOST REQUEST
  // The read start comes from the request engine across the die, so it is
  // registered before it meets the scanner; the source is held until read_done.
  /* verilator lint_off PROCASSINIT */
  logic request = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) request <= read_start;

  // SCANNER
  // Host reads come at least 17 cycles apart, so at most three of them fall
  // between two visits of a source, and every source is visited at least
  // once in 36 + 3 = 39 cycles. After the synchronizers two edges of one
  // source are at least 39 cycles apart, and an edge in the cycle of its
  // visit wins over the clear, so no event is lost.
  logic       serve;
  logic [5:0] read_address;

  assign serve        = !request && |(pending & scan_select);
  assign read_address = request ? read_source : scan_source;

  always_ff @(posedge clock) begin
    for (int source = 0; source < SOURCES; source++)
      pending[source] <= (toggle_stable[source] ^ toggle_last[source])
                         || (pending[source] && !(serve && scan_select[source]));
    if (!request) begin
      scan_source <= scan_source == 6'(SOURCES - 1) ? '0 : scan_source + 1'b1;
      scan_select <= {scan_select[SOURCES-2:0], scan_select[SOURCES-1]};
    end
  end

  // COUNT MEMORY
  // The memory is mapped without a read-during-write check, so a host read
  // that meets the write of its own source takes the written count instead.
  (* ram_style = "block", no_rw_check *) logic [15:0] memory [SOURCES];

  initial for (int source = 0; source < SOURCES; source++) memory[source] = '0;

  logic [15:0] memory_data;
  logic [5:0]  fetch_source, write_source;
  logic [15:0] fetched;
  logic [15:0] write_count;

  assign write_count = fetched + 1'b1;

  always_ff @(posedge clock) begin
    memory_data <= memory[read_address];
    if (write_valid) memory[write_source] <= write_count;
  end

  // INCREMENT
  always_ff @(posedge clock) begin
    fetch_valid  <= serve;
    fetch_source <= scan_source;
    write_valid  <= fetch_valid;
    write_source <= fetch_source;
    fetched      <= memory_data;
  end

  // HOST READ
  // The count is taken from fetched rather than from the memory output, so
  // no logic follows the block RAM's long clock to output.
  logic        forward;
  logic [15:0] forward_count;

  always_ff @(posedge clock) begin
    host_fetch   <= request;
    host_fetched <= host_fetch;
    read_done    <= host_fetched;
    if (request) begin
      forward       <= write_valid && write_source == read_source;
      forward_count <= write_count;
    end
    if (host_fetched) read_count <= forward ? forward_count : fetched;
  end

endmodule
