// Register bus slave in the target domain, the far end of one register_bus_master.
module register_bus_slave #(
  parameter bit ACCESS_COPY = 1'b0        // a second register set of the access fields
) (
  input  logic        clock,              // processing or oscillator
  input  logic        reset,

  // register_bus_master
  input  logic        request,            // asynchronous
  input  logic        request_write,      // held while request is high
  input  logic [27:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic        busy,
  output logic [2:0]  acknowledge_status, // held while acknowledge is high
  output logic [31:0] acknowledge_read_data,

  // register block
  output logic        access_valid,
  output logic        access_write,
  output logic [27:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [2:0]  access_status,
  input  logic [31:0] access_read_data,
  output logic        copy_valid,         // the same as access_valid, access_write and access_address
  output logic        copy_write,
  output logic [27:0] copy_address
);

  // REQUEST SYNCHRONIZER
  // Cleared by the reset, so that a request is captured no sooner than two
  // cycles after the release, from address and data that have settled.
  (* async_reg = "true" *) logic request_meta;
  (* async_reg = "true" *) logic request_seen;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_meta <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      request_meta <= request;
      request_seen <= request_meta;
    end
  end

  // HANDSHAKE
  // Busy and acknowledge form the state: idle, access, acknowledge. They
  // start low from the configuration, because the master samples them
  // before the target clock may run.
  logic capture;
  logic complete;

  initial begin
    busy        = 1'b0;
    acknowledge = 1'b0;
  end

  assign capture  = !busy && request_seen;
  assign complete = busy && !acknowledge && access_done;

  always_ff @(posedge clock) begin
    if (reset) begin
      busy         <= 1'b0;
      acknowledge  <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= capture;
      if (capture) busy <= 1'b1;
      if (complete) acknowledge <= 1'b1;
      if (acknowledge && !request_seen) begin
        busy        <= 1'b0;
        acknowledge <= 1'b0;
      end
    end
  end

  // ACCESS COPY
  // A second decoder of the access takes its fields from registers of its
  // own, because synthesis otherwise shares the two decoders' logic and the
  // placer puts the shared part beside one of them. The copy is cleared by
  // the reset, which the access registers are not, so that synthesis cannot
  // merge the two; the valid bit is shared.
  if (ACCESS_COPY) begin : g_copy
    assign copy_valid = access_valid;

    always_ff @(posedge clock) begin
      if (reset) begin
        copy_write   <= 1'b0;
        copy_address <= '0;
      end else if (capture) begin
        copy_write   <= request_write;
        copy_address <= request_address;
      end
    end
  end else begin : g_no_copy
    assign copy_valid   = 1'b0;
    assign copy_write   = 1'b0;
    assign copy_address = '0;
  end

  // ACCESS AND RESULT
  always_ff @(posedge clock) begin
    if (capture) begin
      access_write      <= request_write;
      access_address    <= request_address;
      access_write_data <= request_write_data;
    end
    if (complete) begin
      acknowledge_status    <= access_status;
      acknowledge_read_data <= access_read_data;
    end
  end

endmodule
