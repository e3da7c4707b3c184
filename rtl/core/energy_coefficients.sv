// Cosine and sine coefficients, with a full copy of both tables in every lane's block RAMs.
module energy_coefficients import salado_pkg::*; #(
  parameter COSINE_FILE = "rtl/tables/cosine.mem",
  parameter SINE_FILE = "rtl/tables/sine.mem",
  parameter int LANES = 12,                           // two towers per lane and group
  parameter int GROUPS = 18
) (
  input  logic clock, reset,
  input  logic write_enable,
  input  logic write_component,                       // 0 cosine, 1 sine
  input  logic [8:0] write_address,                   // side*216 + ring*36 + column
  input  logic [17:0] write_data,
  input  logic read_enable,
  input  logic [4:0] read_group,                      // see tower_address
  input  logic next_read_enable,                      // read_enable and read_group of the next cycle
  input  logic [4:0] next_read_group,
  output logic [2*LANES-1:0][17:0] cosine, sine,      // two cycles after the read
  input  logic host_read_enable,                      // one cycle
  input  logic host_read_component,
  input  logic [8:0] host_read_address,
  output logic host_read_done,                        // one cycle, with host_read_data
  output logic [17:0] host_read_data
);

  localparam int ENTRIES = SIDES * RINGS * COLUMNS;
  localparam int STREAMS = 2 * LANES;

  if (STREAMS * GROUPS != ENTRIES || STREAMS != 2 * COLUMNS / 3 || GROUPS != 3 * SIDES * RINGS / 2) begin : bad_split
    $error("energy_coefficients: lanes and groups must cover the towers");
  end

  // HOST WRITES
  // A block RAM read and write of one word in the same cycle gives an undefined read, so a
  // write to the group being read waits one cycle. The group moves on every cycle, so the
  // held write never collides again, provided writes come at least two cycles apart.
  logic host_write, collision;
  logic held_valid;
  logic held_component;
  logic [8:0] held_address;
  logic [17:0] held_data;
  logic ram_write, ram_component;
  logic [8:0] ram_address;
  logic [17:0] ram_data;

  // Cleared at power-on, because a held write reaches the tables even during a reset
  initial held_valid = 1'b0;

  assign host_write = write_enable && !reset && write_address < 9'(ENTRIES);

  // A write is held when its side and ring are read by any lane in this cycle,
  // which covers every word read and a few more. The rows being read are decoded a
  // cycle early, because the decode from read_group reached the block RAM write
  // enables through nine LUT levels.
  logic [3:0] write_row, next_even_row, next_odd_row;
  logic [15:0] read_rows;                              // side*6 + ring, one bit per row

  assign write_row = 4'(write_address / 9'(COLUMNS));
  assign next_even_row = 4'(next_read_group < 5'(SIDES * RINGS) ? next_read_group : next_read_group - 5'(SIDES * RINGS));
  assign next_odd_row = 4'(next_read_group < 5'(SIDES * RINGS) ? next_read_group : next_read_group - 5'(RINGS));

  always_ff @(posedge clock) begin
    read_rows <= '0;
    if (next_read_enable) begin
      read_rows[next_even_row] <= 1'b1;
      read_rows[next_odd_row] <= 1'b1;
    end
  end

  assign collision = read_rows[write_row];

  always_ff @(posedge clock) begin
    if (reset) held_valid <= 1'b0;
    else held_valid <= host_write && (collision || held_valid);
    if (host_write) begin
      held_component <= write_component;
      held_address <= write_address;
      held_data <= write_data;
    end
  end

  always_comb
    if (held_valid) begin
      ram_write = 1'b1;
      ram_component = held_component;
      ram_address = held_address;
      ram_data = held_data;
    end else begin
      ram_write = host_write && !collision;
      ram_component = write_component;
      ram_address = write_address;
      ram_data = write_data;
    end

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
        if (read_group == 5'(group)) read_word[lane] = 8'(tower_address(2 * lane, group) / 2);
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
