// Host request engine that checks each request, carries out its operations in order and builds the reply.
module request_engine #(
  parameter logic [31:0] BUILD = 32'h0000_0000
) (
  input  logic        clock,              // ethernet, 125 MHz
  input  logic        reset,

  // udp_endpoint
  input  logic        request_valid,
  input  logic        request_first,
  input  logic        request_last,
  input  logic [7:0]  request_data,
  input  logic [15:0] request_length,
  output logic        request_ready,
  output logic        reply_start,
  output logic [15:0] reply_length,
  output logic [7:0]  reply_data,
  input  logic        reply_read,
  input  logic        reply_done,

  // register bus
  output logic        bus_start,
  output logic        bus_write,
  output logic [27:0] bus_address,        // from a cycle before bus_start until bus_done
  output logic [31:0] bus_write_data,     // held until bus_done
  input  logic        bus_done,
  input  logic [2:0]  bus_status,
  input  logic [31:0] bus_read_data,

  // soft reset
  input  logic        soft_reset_taken,   // with bus_done
  output logic        reply_sent,
  output logic        reply_toggle,       // reply_sent for the oscillator domain
  input  logic        soft_reset_active,  // asynchronous

  // udp_endpoint counters
  input  logic [15:0] frames_received,
  input  logic [15:0] fcs_errors,
  input  logic [15:0] runt_frames,
  input  logic [15:0] oversize_frames,
  input  logic [15:0] receive_errors,
  input  logic [15:0] ignored_frames,
  input  logic [15:0] requests_dropped,
  input  logic [15:0] frames_transmitted
);

  localparam logic [15:0] MAGIC = 16'h5A1A;
  localparam logic [31:0] IDENTITY = 32'h5A1A_D0F1;
  localparam int MAXIMUM_OPERATIONS = 64;

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd1;
  localparam logic [2:0] STATUS_IN_RESET = 3'd3;
  localparam logic [2:0] STATUS_READ_ONLY = 3'd6;

  typedef enum logic [2:0] {IDLE, RECEIVE, FETCH, EXECUTE, ACCESS, STORE, REPLY} state_t;

  state_t state;

  // REQUEST AND REPLY STORE
  // One byte-wide block RAM holds the request as it arrives. Each result
  // overwrites its own operation, and the header stays as it came, so the
  // reply is read out from address 0 with the request's sequence number.
  // The RAM output goes straight into read_byte, never through logic,
  // because the block RAM's clock to output takes half the cycle.
  (* no_rw_check *) logic [7:0] memory [1024];
  logic       memory_write;
  logic [9:0] write_address;
  logic [7:0] write_data;
  logic [9:0] read_address;
  logic [7:0] memory_data;
  logic [7:0] read_byte;
  logic       read_enable;

  always_ff @(posedge clock) begin
    if (memory_write) memory[write_address] <= write_data;
    memory_data <= memory[read_address];
    if (read_enable) read_byte <= memory_data;
  end

  // SOFT-RESET SYNCHRONIZER
  logic active_seen;

  sync_level active_capture (.clock(clock), .in(soft_reset_active), .out(active_seen));

  // REQUEST CHECK
  // Bytes are taken without a stall, and the operations start only once the
  // whole request has passed the check. Each byte is registered before it is
  // checked or stored, because request_data comes straight from the request
  // buffer's block RAM, so the last byte is judged one cycle after it is
  // taken. The length and last-position compares are registered ahead of
  // that, since count is known from byte 5.
  logic        take;
  logic [10:0] position;                  // request byte, then reply byte
  logic        received;                  // a byte taken in the cycle before
  logic [10:0] received_position;
  logic [7:0]  received_data;
  logic        ending;                    // the last byte was taken in the cycle before
  logic        header_good;
  logic [6:0]  count;                     // operations, 1 to 64
  logic        length_good;
  logic        final_position;            // received_position is 8 count + 7
  logic        request_good;
  logic        soft_wait;                 // reply_sent given, reset not yet seen

  assign request_ready = (state == IDLE && !soft_wait) || (state == RECEIVE && !ending);
  assign take          = request_valid && request_ready;
  assign request_good  = header_good && final_position && length_good;

  always_ff @(posedge clock) begin
    received          <= take;
    received_position <= position;
    received_data     <= request_data;
    final_position    <= position == 11'({count, 3'b111});
    length_good       <= request_length == 16'({count, 3'b000}) + 16'd8;
  end

  always_ff @(posedge clock) begin
    if (received) begin
      unique case (received_position)
        11'd0:   header_good <= received_data == MAGIC[15:8];
        11'd1:   header_good <= header_good && received_data == MAGIC[7:0];
        11'd4:   header_good <= header_good && received_data == '0;
        11'd5: begin
          header_good <= header_good && received_data != '0 && received_data <= 8'(MAXIMUM_OPERATIONS);
          count       <= received_data[6:0];
        end
        11'd6,
        11'd7:   header_good <= header_good && received_data == '0;
        default: ;
      endcase
    end
  end

  // OPERATION
  // Operation k takes bytes 8 (k + 1) to 8 (k + 1) + 7, so slot counts from
  // 1 and forms the upper address bits. The operation register holds the
  // operation while it runs and its 8-byte result while that is stored.
  logic [6:0]  slot;
  logic [3:0]  step;
  logic [63:0] operation;
  logic        operation_read;
  logic        operation_write;
  logic        local_register;
  logic        oscillator_register;
  logic        spy_window;
  logic [31:0] local_data;
  logic        soft_taken;                // this request took a new soft-reset tag

  assign bus_address    = operation[59:32];
  assign bus_write_data = operation[31:0];
  assign bus_write      = operation_write;

  // ADDRESS DECODE
  // The opcode and address are complete in operation[31:0] at fetch step 6,
  // four bytes before the whole operation, so their decodes are registered
  // there and hold through the access.
  always_ff @(posedge clock)
    if (state == FETCH && step == 4'd6) begin
      operation_read      <= operation[31:28] == 4'd1;
      operation_write     <= operation[31:28] == 4'd2;
      local_register      <= operation[27:3] == '0 && operation[2:1] != 2'b01;
      oscillator_register <= operation[27:1] == 27'd1;
      spy_window          <= operation[27:14] == 14'd4;
    end

  always_comb begin
    unique case (bus_address[2:0])
      3'd0:    local_data = IDENTITY;
      3'd1:    local_data = BUILD;
      3'd4:    local_data = {frames_received, frames_transmitted};
      3'd5:    local_data = {fcs_errors, runt_frames};
      3'd6:    local_data = {oversize_frames, receive_errors};
      3'd7:    local_data = {ignored_frames, requests_dropped};
      default: local_data = '0;
    endcase
  end

  // MEMORY PORTS
  // In the reply, position is the next byte to read and read_byte holds the
  // byte after reply_data, so both move on with each byte taken.
  logic       reply_primed;               // reply_data and read_byte hold bytes 0 and 1
  logic [9:0] reply_next;                 // position + 1
  logic       advance;

  assign advance     = state == REPLY && (reply_primed ? reply_read : step != '0);
  assign read_enable = state == FETCH || advance;

  always_comb begin
    memory_write  = received || state == STORE;
    write_address = state == STORE ? {slot, step[2:0]} : received_position[9:0];
    write_data    = state == STORE ? operation[63:56] : received_data;
    if (state != REPLY) read_address = {slot, step[2:0]};
    else if (advance)   read_address = reply_next;
    else                read_address = position[9:0];
  end

  always_ff @(posedge clock)
    if (advance) reply_data <= read_byte;

  // SEQUENCE
  always_ff @(posedge clock) begin
    if (reset) begin
      state       <= IDLE;
      position    <= '0;
      ending      <= 1'b0;
      bus_start   <= 1'b0;
      reply_start <= 1'b0;
    end else begin
      ending      <= 1'b0;
      bus_start   <= 1'b0;
      reply_start <= 1'b0;
      unique case (state)
        IDLE, RECEIVE: begin
          if (take && (state == RECEIVE || request_first)) begin
            position <= request_last ? '0 : position + 1'b1;
            ending   <= request_last;
            state    <= RECEIVE;
          end
          if (ending) begin
            slot <= 7'd1;
            step <= '0;
            if (request_good) state <= FETCH;
            else              state <= IDLE;
          end
        end

        FETCH: begin
          step <= step + 1'b1;
          if (step >= 4'd2) operation <= {operation[55:0], read_byte};
          if (step == 4'd9) state <= EXECUTE;
        end

        EXECUTE: begin
          step  <= '0;
          state <= STORE;
          if (!operation_read && !operation_write) begin
            operation <= {5'b0, STATUS_NO_REGISTER, 56'b0};
          end else if (local_register) begin
            operation <= operation_write ? {5'b0, STATUS_READ_ONLY, 56'b0}
                                         : {5'b0, STATUS_DONE, 24'b0, local_data};
          end else if (soft_taken && !oscillator_register && !spy_window) begin
            operation <= {5'b0, STATUS_IN_RESET, 56'b0};
          end else begin
            bus_start <= 1'b1;
            state     <= ACCESS;
          end
        end

        ACCESS:
          if (bus_done) begin
            operation <= {5'b0, bus_status, 24'b0, operation_write ? 32'b0 : bus_read_data};
            state     <= STORE;
          end

        STORE: begin
          step      <= step + 1'b1;
          operation <= {operation[55:0], 8'b0};
          if (step == 4'd7) begin
            step <= '0;
            slot <= slot + 1'b1;
            if (slot == count) begin
              reply_primed <= 1'b0;
              reply_next   <= 10'd1;
              state        <= REPLY;
            end else begin
              state <= FETCH;
            end
          end
        end

        REPLY: begin
          if (advance) begin
            position   <= position + 1'b1;
            reply_next <= reply_next + 1'b1;
          end
          if (!reply_primed) step <= step + 1'b1;
          if (step == 4'd2) begin
            reply_primed <= 1'b1;
            reply_start  <= 1'b1;
          end
          if (reply_done) begin
            position <= '0;
            state    <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign reply_length = 16'({count, 3'b000}) + 16'd8;

  // SOFT RESET AFTER THE REPLY
  // An Ethernet reset gives reply_sent at once for a tag already taken, and
  // the flags are not cleared by it, so that a pending soft reset never
  // waits for the reply of a later request.
  initial begin
    soft_taken   = 1'b0;
    soft_wait    = 1'b0;
    reply_sent   = 1'b0;
    reply_toggle = 1'b0;
  end

  always_ff @(posedge clock) begin
    reply_sent <= 1'b0;
    if (active_seen) soft_wait <= 1'b0;
    if (soft_taken && (reset || (state == REPLY && reply_done))) begin
      reply_sent   <= 1'b1;
      reply_toggle <= !reply_toggle;
      soft_taken   <= 1'b0;
      soft_wait    <= 1'b1;
    end else if (!reset && state == ACCESS && bus_done && soft_reset_taken) begin
      soft_taken <= 1'b1;
    end
  end

endmodule
