// Cosine and sine coefficients, with a full copy of both tables in every lane's block RAMs.
module energy_coefficients import salado_pkg::*; #(
  parameter COSINE_FILE = "rtl/tables/cosine.mem",
  parameter SINE_FILE = "rtl/tables/sine.mem",
  parameter int LANES = STREAMS / 2,                  // two towers per lane and group
  parameter int GROUPS = STREAM_GROUPS
) (
  input  logic clock, reset,
  input  logic write_enable,
  input  logic write_component,                       // 0 cosine, 1 sine
  input  logic [8:0] write_address,                   // side*216 + ring*36 + column
  input  logic [17:0] write_data,
  input  logic read_enable,
  input  logic [3:0] read_group,                      // see tower_address
  input  logic next_read_enable,                      // read_enable and read_group of the next cycle
  input  logic [3:0] next_read_group,
  output logic [2*LANES-1:0][17:0] cosine, sine,      // two cycles after the read
  input  logic host_read_enable,                      // one cycle
  input  logic host_read_component,
  input  logic [8:0] host_read_address,
  output logic host_read_done,                        // one cycle, with host_read_data
  output logic [17:0] host_read_data
);

  localparam int ENTRIES = SIDES * RINGS * COLUMNS;

  if (2 * LANES != COLUMNS || GROUPS != SIDES * RINGS) begin : bad_split
    $error("energy_coefficients: lanes and groups must cover the towers");
  end

  // HOST WRITES
  // A block RAM read and write of one word in the same cycle gives an undefined read, so a
  // write to the group being read waits one cycle. The group moves on every cycle, so the
  // held write never collides again, provided writes come at least two cycles apart.
  // The write is captured, decoded and checked in registers of its own before it reaches
  // the lane RAMs, because the shared write bus and the lane RAMs lie far apart on the die.
  logic write_request;
  logic request_component;
  logic [8:0] request_address;
  logic [17:0] request_data;
  logic pending_write;
  logic pending_component;
  logic [8:0] pending_address;
  logic [17:0] pending_data;
  logic [3:0] row_group;                              // the group that reads the row written
  logic collision;
  logic ram_valid, ram_blocked;
  /* verilator lint_off UNUSEDSIGNAL */
  logic held_valid;                                   // a held write in this cycle, for the benches
  /* verilator lint_on UNUSEDSIGNAL */
  logic ram_write, ram_component;
  logic [8:0] ram_address;
  logic [17:0] ram_data;

  // Cleared at power-on, because a write in flight reaches the tables even during a reset
  initial begin
    write_request = 1'b0;
    pending_write = 1'b0;
    ram_valid = 1'b0;
    ram_blocked = 1'b0;
    held_valid = 1'b0;
  end

  // Capture
  // Kept, because the framer captures the same address and data bits and synthesis
  // would merge the copies into one set of registers with loads across the die.
  (* keep *) always_ff @(posedge clock) begin
    write_request <= write_enable && !reset;
    request_component <= write_component;
    request_address <= write_address;
    request_data <= write_data;
  end

  // Row decode
  // Row r = side*6 + ring is read by group r. A row holds 36 entries, so the
  // address above its two low bits gives the group from a table of 128 words.
  // A division by 36 became carry chains in series, 8.6 ns out of context.
  typedef logic [3:0] group_table_t [128];

  function automatic group_table_t group_table();
    group_table_t table_value;
    for (int quarter = 0; quarter < 128; quarter++) table_value[quarter] = 4'(quarter / (COLUMNS / 4));
    return table_value;
  endfunction

  localparam group_table_t READ_GROUPS = group_table();

  always_ff @(posedge clock) begin
    pending_write <= write_request && request_address < 9'(ENTRIES);
    pending_component <= request_component;
    pending_address <= request_address;
    pending_data <= request_data;
    row_group <= READ_GROUPS[request_address[8:2]];
  end

  // Collision check
  // The write is compared with the groups of the next cycle, so that the RAM write
  // enables start from registers.
  assign collision = pending_write && next_read_enable && next_read_group == row_group;

  always_ff @(posedge clock)
    if (ram_valid && ram_blocked) begin
      ram_blocked <= 1'b0;
      held_valid <= 1'b1;
    end else begin
      ram_valid <= pending_write;
      ram_blocked <= collision;
      held_valid <= 1'b0;
      ram_component <= pending_component;
      ram_address <= pending_address;
      ram_data <= pending_data;
    end

  assign ram_write = ram_valid && !ram_blocked;

  // HOST READS
  // A host read waits for a cycle in which the lanes read no group and then
  // takes lane 0's read port, since every lane holds both tables. Its words
  // reach the multipliers with a tower of zero and no valid tag.
  logic host_pending, host_issue;
  logic [1:0] host_delay;                             // issued one and two cycles ago
  logic host_component;
  logic [8:0] host_address;

  assign host_issue = host_pending && !read_enable;

  always_ff @(posedge clock) begin
    if (reset) begin
      host_pending <= 1'b0;
      host_delay <= '0;
      host_read_done <= 1'b0;
    end else begin
      host_pending <= (host_pending || host_read_enable) && !host_issue;
      host_delay <= {host_delay[0], host_issue};
      host_read_done <= host_delay[1];
    end
    if (host_read_enable) begin
      host_component <= host_read_component;
      host_address <= host_read_address;
    end
    if (host_delay[1]) host_read_data <= host_component ? sine[host_address[0]] : cosine[host_address[0]];
  end

  // LANE RAMS
  // Lane q reads the word of streams 2q and 2q + 1 for the group, which holds
  // their two coefficients side by side because the streams take neighbouring
  // columns of one side and ring.
  logic [LANES-1:0][7:0] read_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_ram
    (* no_rw_check *) logic [17:0] cosine_ram [512];
    (* no_rw_check *) logic [17:0] sine_ram [512];
    logic [1:0][17:0] cosine_word, sine_word;

    initial $readmemh(COSINE_FILE, cosine_ram);
    initial $readmemh(SINE_FILE, sine_ram);

    always_comb begin
      read_word[lane] = '0;
      for (int group = 0; group < GROUPS; group++)
        if (read_group == 4'(group)) read_word[lane] = 8'(tower_address(2 * lane, group) / 2);
      if (lane == 0 && host_issue) read_word[lane] = host_address[8:1];
    end

    always_ff @(posedge clock) begin
      if (ram_write && !ram_component) cosine_ram[ram_address] <= ram_data;
      cosine_word <= {cosine_ram[{read_word[lane], 1'b1}], cosine_ram[{read_word[lane], 1'b0}]};
    end

    always_ff @(posedge clock) begin
      if (ram_write && ram_component) sine_ram[ram_address] <= ram_data;
      sine_word <= {sine_ram[{read_word[lane], 1'b1}], sine_ram[{read_word[lane], 1'b0}]};
    end

    // Registered again because the block RAM output is too slow to reach a multiplier
    always_ff @(posedge clock) begin
      cosine[2*lane +: 2] <= cosine_word;
      sine[2*lane +: 2] <= sine_word;
    end
  end

endmodule
