// Copy of the event grid in the left gearing domain, taken from the Gray-coded index.
module grid_follower #(
  parameter int SYNC_CYCLES = 3,      // grid cycles from an index change to the counters' load
  parameter int COPIES = 18            // receivers of links 0 to 17
) (
  input  logic       clock,            // left gearing clock
  input  logic       reset,
  input  logic [7:0] index_gray,       // right gearing domain, registered there
  input  logic [1:0] grid_bit,         // right gearing domain, changes only at acquisition
  output logic [5:0] grid_cycle,
  output logic [COPIES-1:0][5:0] link_cycle,  // one copy per receiver
  output logic [COPIES-1:0][7:0] link_index,
  output logic [1:0][1:0] grid_bit_local,  // copies for links 0-8 and 9-17
  output logic [7:0] grid_index
);

  logic [7:0] gray_sync;
  logic [7:0] gray_last;
  logic [7:0] gray_back;                // the last index less one
  logic [7:0] index_binary;
  logic       boundary;
  logic       boundary_taken;           // boundary of the cycle before
  logic [7:0] index_taken;

  sync_level #(.WIDTH(8)) index_sync (.clock(clock), .in(index_gray), .out(gray_sync));

  // One synchronizer of the bit per bank of receivers, so that each sits
  // near its loads; the bit changes only at acquisition, long before the
  // index that follows it. Kept, or synthesis merges the copies. The bit
  // is taken at the next boundary, together with the new timing, because
  // the counter runs on the old timing until then.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_bit
    (* async_reg = "true" *) logic [1:0] bit_meta;
    (* async_reg = "true" *) logic [1:0] bit_stable;
    logic [1:0] bit_taken;

    (* keep *) always_ff @(posedge clock) begin
      bit_meta   <= grid_bit;
      bit_stable <= bit_meta;
      if (reset || boundary_taken) bit_taken <= bit_stable;
    end

    assign grid_bit_local[bank] = bit_taken;
  end

  for (genvar b = 0; b < 8; b++) begin : g_binary
    assign index_binary[b] = ^(gray_sync >> b);
  end

  // The Gray index changes at the grid's boundary and is seen one or two
  // left-side cycles later. The counters load one cycle after that, so the
  // local counter lags the grid by less than one cycle. The window guard
  // band covers that. A restart can step the index back by one with no
  // boundary, and the counter then keeps the old timing until the next
  // change.
  assign boundary = gray_sync != gray_last && gray_sync != gray_back;

  always_ff @(posedge clock) begin
    if (reset) begin
      gray_last <= '0;
      gray_back <= 8'h80;
    end else begin
      gray_last <= gray_sync;
      gray_back <= (index_binary - 8'd1) ^ ((index_binary - 8'd1) >> 1);
    end
  end

  // The boundary and its index are registered before they reach the 18
  // copies, which lie along the whole left side.
  always_ff @(posedge clock) begin
    boundary_taken <= !reset && boundary;
    index_taken <= index_binary;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      grid_cycle <= '0;
      grid_index <= '0;
    end else begin
      if (boundary_taken) begin
        grid_cycle <= 6'(SYNC_CYCLES);
        grid_index <= index_taken;
      end else begin
        grid_cycle <= grid_cycle == 6'd47 ? 6'd0 : grid_cycle + 6'd1;
        if (grid_cycle == 6'd47) grid_index <= grid_index + 8'd1;
      end
    end
  end

  // One copy of the cycle and index per receiver, as in the event grid
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *) always_ff @(posedge clock) begin
      if (reset) begin
        link_cycle[copy] <= '0;
        link_index[copy] <= '0;
      end else if (boundary_taken) begin
        link_cycle[copy] <= 6'(SYNC_CYCLES);
        link_index[copy] <= index_taken;
      end else begin
        link_cycle[copy] <= link_cycle[copy] == 6'd47 ? 6'd0 : link_cycle[copy] + 6'd1;
        if (link_cycle[copy] == 6'd47) link_index[copy] <= link_index[copy] + 8'd1;
      end
    end
  end

endmodule
