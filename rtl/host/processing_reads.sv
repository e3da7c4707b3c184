// Stored offsets and link status read in the processing domain, in front of the processing registers.
module processing_reads (
  input  logic        clock,              // processing
  input  logic        reset,              // bunch-domain reset

  // register bus slave
  input  logic        access_valid,
  input  logic        copy_valid,         // the slave's copy of the access fields, for the decode here
  input  logic        copy_write,
  input  logic [27:0] copy_address,
  output logic        access_done,
  output logic [2:0]  access_status,
  output logic [31:0] access_read_data,

  // processing_registers, every other access
  output logic        register_valid,
  input  logic        register_done,
  input  logic [2:0]  register_status,
  input  logic [31:0] register_read_data,

  // gearing domains, asynchronous
  input  logic [8:0][9:0]   offsets,      // event grid, links 18 to 26
  input  logic [35:0][23:0] link_status   // register layout
);

  localparam logic [2:0] DONE = 3'd0;
  localparam int SETTLE_CYCLES = 5;       // select decoded, settled, through the partial ORs and the synchronizer
  localparam int LAST_CYCLE = 16;
  localparam int WAIT_WIDTH = $clog2(LAST_CYCLE + 1);
  localparam int GROUP_LINKS = 9;         // links in one partial OR
  localparam int GROUPS = 36 / GROUP_LINKS;

  // ADDRESS DECODE
  // Matched on hex digits, as in the processing registers, because range
  // compares of the whole address take carry chains in front of
  // register_valid and the selects.
  logic       offset_read;
  logic       status_read;
  logic [3:0] offset_index;
  logic [5:0] status_index;

  assign offset_index = 4'(copy_address[3:0] - 4'h8);
  assign status_index = copy_address[5:0];

  always_comb begin
    offset_read = 1'b0;
    status_read = 1'b0;
    casez (copy_address)
      28'h000004?:              offset_read = copy_address[3];
      28'h0000050:              offset_read = 1'b1;
      28'h000010?, 28'h000011?: status_read = 1'b1;
      28'h000012?:              status_read = copy_address[3:2] == 2'b00;
      default: ;
    endcase
    if (copy_write) begin
      offset_read = 1'b0;
      status_read = 1'b0;
    end
  end

  assign register_valid = access_valid && !offset_read && !status_read;

  // SAMPLING
  // The one-hot select is held from the capture on. A multi-bit field can
  // change while it is sampled, so a value is taken once two samples in a
  // row agree. Each source changes at most once in two gearing cycles, so
  // this takes a few cycles, and LAST_CYCLE bounds it. The AND-OR is split
  // into registered partial ORs of nine links and one of the offsets, each
  // near its sources, because one AND-OR over the 36 links spanned the die
  // in front of a single register. Each partial register samples at most the
  // one selected source and the others hold zero, so their OR is the sample
  // of the selected source a cycle later, as in the Ethernet domain's
  // counter reads.
  logic        busy;
  logic        from_offsets;
  logic        offset_wanted;
  logic        status_wanted;
  logic [5:0]  wanted_index;
  logic [8:0]  offset_select;
  logic [35:0] status_select;
  logic [GROUPS:0][23:0] selected;        // GROUPS: the offsets
  (* async_reg = "true" *) logic [GROUPS:0][23:0] sample_partial;
  logic [23:0] partial_or;
  (* async_reg = "true" *) logic [23:0] sample_meta;
  (* async_reg = "true" *) logic [23:0] sample_stable;
  logic [23:0] sample_last;
  logic [WAIT_WIDTH-1:0] wait_count;
  logic        finished;

  always_comb begin
    selected = '0;
    for (int link = 0; link < 9; link++) selected[GROUPS][9:0] |= offsets[link] & {10{offset_select[link]}};
    for (int link = 0; link < 36; link++)
      selected[link / GROUP_LINKS] |= link_status[link] & {24{status_select[link]}};
  end

  always_comb begin
    partial_or = '0;
    for (int group = 0; group <= GROUPS; group++) partial_or |= sample_partial[group];
  end

  always_ff @(posedge clock) begin
    sample_partial <= selected;
    sample_meta    <= partial_or;
    sample_stable  <= sample_meta;
    sample_last    <= sample_stable;
  end

  assign finished = busy && wait_count >= WAIT_WIDTH'(SETTLE_CYCLES)
                    && (sample_stable == sample_last || wait_count == WAIT_WIDTH'(LAST_CYCLE));

  always_ff @(posedge clock) begin
    if (reset) begin
      busy          <= 1'b0;
      offset_wanted <= 1'b0;
      status_wanted <= 1'b0;
    end else if (copy_valid && (offset_read || status_read)) begin
      busy          <= 1'b1;
      from_offsets  <= offset_read;
      offset_wanted <= offset_read && offset_index < 4'd9;
      status_wanted <= status_read;
      wanted_index  <= offset_read ? 6'(offset_index) : status_index;
      wait_count    <= '0;
    end else if (busy) begin
      wait_count <= wait_count + 1'b1;
      if (finished) busy <= 1'b0;
    end
  end

  // The selects sit at their partial ORs, across the die from the address
  // decode, so the request is held as an index near the decode and each
  // select compares it a cycle later. One-hot registers there were pulled
  // to their selects, and the shared decode in front of them spanned the die.
  always_ff @(posedge clock) begin
    if (reset) begin
      offset_select <= '0;
      status_select <= '0;
    end else begin
      for (int link = 0; link < 9; link++) offset_select[link] <= offset_wanted && wanted_index == 6'(link);
      for (int link = 0; link < 36; link++) status_select[link] <= status_wanted && wanted_index == 6'(link);
    end
  end

  // RESULT
  logic        own_done;
  logic [31:0] own_read_data;

  always_ff @(posedge clock) begin
    own_done <= !reset && finished;
    if (finished) own_read_data <= from_offsets ? {sample_stable[9], 22'd0, sample_stable[8:0]}
                                                : {8'd0, sample_stable};
  end

  assign access_done      = own_done || register_done;
  assign access_status    = own_done ? DONE : register_status;
  assign access_read_data = own_done ? own_read_data : register_read_data;

endmodule
