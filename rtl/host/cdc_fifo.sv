// Asynchronous FIFO with Gray-coded pointers that reads whenever it holds an entry.
module cdc_fifo #(
  parameter int WIDTH = 10,
  parameter int DEPTH_BITS = 4
) (
  input  logic             write_clock,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             write_flushing,     // write side held empty, a reset of its domain

  input  logic             read_clock,
  input  logic             read_reset,         // empties the FIFO, leaves the write side running
  input  logic             flush,              // both sides held empty, for example while write_clock is absent
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 2 ** DEPTH_BITS;

  logic [WIDTH-1:0]    memory [DEPTH];
  logic [DEPTH_BITS:0] write_binary;
  logic [DEPTH_BITS:0] write_gray;
  logic [DEPTH_BITS:0] read_binary;
  logic [DEPTH_BITS:0] read_gray;

  // FLUSH HANDSHAKE
  // Only the read side starts a flush, while flush is high and once at the
  // configuration. Both sides hold their pointers at zero from the request
  // until the write side has acknowledged it, so that no pointer jumps while
  // the other side follows it. The read side opens again only after the
  // acknowledge has fallen, so a new request never meets an old acknowledge.
  // A reset of either domain alone must not break the agreement between them,
  // so the read reset holds the handshake where it is. It loads the
  // acknowledge synchronizer with the level that the handshake waits to see
  // change, so that afterwards only a real acknowledge moves it on.
  logic request;
  logic releasing;
  logic request_next;
  logic releasing_next;
  logic crossing_request;                 // copy of request for the crossing
  logic acknowledge;
  (* async_reg = "true" *) logic acknowledge_meta;
  (* async_reg = "true" *) logic acknowledge_stable;

  initial begin
    request          = 1'b1;
    releasing        = 1'b0;
    crossing_request = 1'b1;
  end

  always_comb begin
    request_next   = request;
    releasing_next = releasing;
    if (!read_reset) begin
      if (request) begin
        if (!flush && acknowledge_stable) begin
          request_next   = 1'b0;
          releasing_next = 1'b1;
        end
      end else if (releasing) begin
        if (!acknowledge_stable) begin
          request_next   = flush;
          releasing_next = 1'b0;
        end
      end else begin
        request_next = flush;
      end
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      acknowledge_meta   <= releasing;
      acknowledge_stable <= releasing;
    end else begin
      acknowledge_meta   <= acknowledge;
      acknowledge_stable <= acknowledge_meta;
    end
    request            <= request_next;
    releasing          <= releasing_next;
    crossing_request   <= request_next;
  end

  // The request holds the write side without its clock, and the write side
  // leaves the flush on its own clock. The crossing has its own copy of the
  // request, because it uses it as an asynchronous set.
  reset_synchronizer request_crossing (
    .clock    (write_clock),
    .reset_in (crossing_request),
    .reset_out(write_flushing)
  );

  // WRITE SIDE
  logic [DEPTH_BITS:0] write_binary_next;
  logic                write;
  (* async_reg = "true" *) logic [DEPTH_BITS:0] read_gray_meta;
  (* async_reg = "true" *) logic [DEPTH_BITS:0] read_gray_stable;

  assign full = write_gray == {~read_gray_stable[DEPTH_BITS:DEPTH_BITS-1], read_gray_stable[DEPTH_BITS-2:0]};
  assign write = write_enable && !full && !write_flushing;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clock) begin
    acknowledge <= write_flushing;
    if (write_flushing) begin
      write_binary     <= '0;
      write_gray       <= '0;
      read_gray_meta   <= '0;
      read_gray_stable <= '0;
    end else begin
      read_gray_meta   <= read_gray;
      read_gray_stable <= read_gray_meta;
      if (write) begin
        write_binary <= write_binary_next;
        write_gray   <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge write_clock)
    if (write) memory[write_binary[DEPTH_BITS-1:0]] <= write_data;

  // READ SIDE
  // Nothing is read while releasing, but the write pointer is followed, since
  // the write side may already be writing again. In a read reset the entries
  // are still taken but not passed on, so the reset empties the FIFO without
  // moving a pointer out of step.
  logic [DEPTH_BITS:0] read_binary_next;
  logic                empty;
  logic                take;
  (* async_reg = "true" *) logic [DEPTH_BITS:0] write_gray_meta;
  (* async_reg = "true" *) logic [DEPTH_BITS:0] write_gray_stable;

  assign empty = read_gray == write_gray_stable;
  assign take = !empty && !releasing;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clock) begin
    if (request) begin
      read_binary       <= '0;
      read_gray         <= '0;
      write_gray_meta   <= '0;
      write_gray_stable <= '0;
      read_valid        <= 1'b0;
    end else begin
      write_gray_meta   <= write_gray;
      write_gray_stable <= write_gray_meta;
      read_valid        <= take && !read_reset;
      if (take) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge read_clock)
    if (take) read_data <= memory[read_binary[DEPTH_BITS-1:0]];

endmodule
