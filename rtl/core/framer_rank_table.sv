// One copy of the rank tables, with one read port shared with host writes and one with host reads.
module framer_rank_table import salado_pkg::*; #(
  parameter RANK_FILE = "rtl/tables/rank_table.mem"
) (
  input  logic clock,
  input  logic write_enable,
  input  logic [13:0] write_address,                  // (side*6 + ring)*1024 + jet_et
  input  logic [RANK_WIDTH-1:0] write_data,
  input  logic [1:0][13:0] read_address,
  input  logic host_read,                             // port 1 takes host_address instead
  input  logic [13:0] host_address,
  output logic [1:0][RANK_WIDTH-1:0] rank
);

  // Every copy holds the tables of both sides, because $readmemh cannot start part way into
  // the file. It takes six block RAMs where the tables of one side alone would need three.
  localparam int ENTRIES = SIDES * RINGS * (1 << JET_ET_WIDTH);

  // A read that meets a host write returns undefined data. Tables are written only while
  // the trigger is stopped, and without the collision check the copy fits one EBR per bit pair.
  (* no_rw_check *) logic [RANK_WIDTH-1:0] table_ram [ENTRIES];

  initial $readmemh(RANK_FILE, table_ram);

  // HOST WRITES
  // Each copy takes the write into registers of its own a cycle later, so that the port A
  // select starts from a register placed near its block RAMs and not from the shared bus.
  logic table_write;
  logic [13:0] table_address;
  logic [RANK_WIDTH-1:0] table_data;

  // Cleared at power-on, because the register has no reset
  initial table_write = 1'b0;

  // Kept, because the other copies and the coefficient store capture the same bits
  (* keep *) always_ff @(posedge clock) begin
    table_write <= write_enable;
    table_address <= write_address;
    table_data <= write_data;
  end

  // PORTS
  logic [13:0] shared_address;
  logic [13:0] second_address;

  assign shared_address = table_write ? table_address : read_address[0];
  assign second_address = host_read ? host_address : read_address[1];

  always_ff @(posedge clock) begin
    if (table_write) table_ram[shared_address] <= table_data;
    rank[0] <= table_ram[shared_address];
  end

  always_ff @(posedge clock)
    rank[1] <= table_ram[second_address];

endmodule
