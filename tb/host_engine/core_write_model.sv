// Host write port of salado_core, with the run-bit rule and a record of every write it sees.
`timescale 1ns/1ps

module core_write_model (
  input  logic        clock,
  input  logic        reset,
  input  logic        host_write_enable,
  input  logic [19:0] host_write_address,
  input  logic [31:0] host_write_data,
  output logic        host_write_refused,
  output logic        running,
  output logic [35:0] link_mask
);
  import engine_bench_pkg::*;

  typedef struct {
    realtime     at;
    logic [19:0] address;
    logic [31:0] data;
    bit          refused;
  } write_t;

  // The run bit is kept through resets and set by the configuration, as in
  // the core. Tables and parameters take a write only while it is clear.
  logic        run_bit = 1'b1;
  logic [31:0] stored [logic [19:0]];
  write_t      writes [$];
  int          cycle = 0;
  int          last_write_cycle = -100;

  initial begin
    host_write_refused = 1'b0;
    declare_check("write_spacing");
  end

  assign running = run_bit;
  assign link_mask = {stored.exists(20'h00014) ? stored[20'h00014][3:0] : 4'h0,
                      stored.exists(20'h00013) ? stored[20'h00013] : 32'h0};

  always @(posedge clock) begin
    cycle++;
    host_write_refused <= 1'b0;

    if (host_write_enable === 1'b1 && !reset) begin
      automatic write_t record;
      automatic bit     table_write = host_write_address >= 20'h00011 && host_write_address <= 20'h06FFF;

      // Two writes in adjacent cycles can meet a table read of the same word.
      if (cycle - last_write_cycle < 2)
        check_failed("write_spacing", $sformatf("core writes %0d processing cycle apart", cycle - last_write_cycle));
      last_write_cycle = cycle;

      record.at = $realtime;
      record.address = host_write_address;
      record.data = host_write_data;
      record.refused = 1'b0;
      if (host_write_address == 20'h00010) begin
        run_bit <= host_write_data[0];
      end else if (run_bit && table_write) begin
        host_write_refused <= 1'b1;
        record.refused = 1'b1;
      end else begin
        stored[host_write_address] = host_write_data;
      end
      writes.push_back(record);
    end
  end

endmodule
