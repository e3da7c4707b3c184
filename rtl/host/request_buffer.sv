// Block RAM ring for request payloads and their delivery to the request engine.
module request_buffer (
  input  logic        clock,
  input  logic        reset,

  // from packet_receive
  input  logic        payload_start,
  input  logic        payload_valid,
  input  logic [7:0]  payload_data,
  input  logic        request,
  input  logic [10:0] length,
  input  logic        hold,               // a reply is waiting for its source address
  output logic        accepted,

  // request engine
  output logic        request_valid,
  output logic        request_first,
  output logic        request_last,
  output logic [7:0]  request_data,
  output logic [15:0] request_length,
  input  logic        request_ready,

  output logic [15:0] requests_dropped
);

  // A read that meets a write of its own address is never delivered, so the
  // memory takes no bypass logic and request_data stays the RAM output.
  (* ram_style = "block", no_rw_check *) logic [7:0] memory [2048];

  logic        delivering;
  logic        priming;
  logic        take;
  logic [10:0] read_pointer;
  logic [10:0] read_next;                  // read_pointer + 1
  logic [10:0] read_address;
  logic [10:0] remaining;                  // bytes after the one presented
  logic [10:0] write_base;                 // first byte after the delivered payload
  logic [10:0] write_address;
  logic        collision;
  logic        overflow;
  logic        accept;

  // WRITES
  // Each frame writes its payload from write_base, after the one being
  // delivered. A write that would reach the unread part is refused, and the
  // frame is then dropped. A request accepted as the next frame starts
  // leaves write_address as it is, since it is the new base.
  assign collision = delivering && write_address == read_pointer;
  assign accept    = request && request_ready && !delivering && !overflow && !hold;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_base    <= '0;
      write_address <= '0;
      overflow      <= 1'b0;
    end else begin
      if (payload_start) begin
        overflow <= 1'b0;
        if (!accept) write_address <= write_base;
      end else if (payload_valid) begin
        if (collision) overflow <= 1'b1;
        else           write_address <= write_address + 11'd1;
      end
      if (accept) write_base <= write_address;
    end
  end

  always_ff @(posedge clock)
    if (payload_valid && !payload_start && !collision) memory[write_address] <= payload_data;

  // DELIVERY
  // request_data is the RAM output itself. The read address moves on in the
  // cycle a byte is taken, so that the next byte is there one cycle later.
  assign take         = request_valid && request_ready;
  assign read_address = take ? read_next : read_pointer;

  always_ff @(posedge clock)
    request_data <= memory[read_address];

  always_ff @(posedge clock) begin
    if (reset) begin
      delivering    <= 1'b0;
      priming       <= 1'b0;
      request_valid <= 1'b0;
      request_first <= 1'b0;
      request_last  <= 1'b0;
      accepted      <= 1'b0;
    end else begin
      accepted <= accept;
      if (accept) begin
        delivering     <= 1'b1;
        priming        <= 1'b1;
        read_pointer   <= write_base;
        read_next      <= write_base + 11'd1;
        remaining      <= length - 11'd1;
        request_length <= 16'(length);
      end

      if (priming) begin
        priming       <= 1'b0;
        request_valid <= 1'b1;
        request_first <= 1'b1;
        request_last  <= remaining == '0;
      end else if (take) begin
        read_pointer  <= read_next;
        read_next     <= read_next + 11'd1;
        remaining     <= remaining - 11'd1;
        request_first <= 1'b0;
        request_last  <= remaining == 11'd1;
        if (request_last) begin
          request_valid <= 1'b0;
          delivering    <= 1'b0;
        end
      end
    end
  end

  // DROPS
  initial requests_dropped = '0;

  always_ff @(posedge clock)
    if (!reset && request && !accept) requests_dropped <= requests_dropped + 16'd1;

endmodule
