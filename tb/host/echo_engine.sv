// Request engine model that answers a well-formed request with its header and one result per operation.
`timescale 1ns/1ps

module echo_engine #(
  parameter string NAME = "engine"
) (
  input  logic        clock,
  input  logic        reset,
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
  input  logic        reply_done
);
  import host_frames_pkg::*;
  import frame_scoreboard_pkg::*;

  // SETTINGS
  int latency = 20;                             // cycles from the last request byte to reply_start
  int hold = 4;                                 // cycles request_ready stays low after reply_done
  int planted_length = 0;                       // added to the expected request_length
  int planted_done = 0;                         // added to the earliest allowed reply_done

  initial begin
    declare_check("request_protocol");
    declare_check("reply_protocol");
  end

  typedef enum {IDLE, TAKING, WORKING, REPLYING, RESTING} state_t;

  state_t      state = IDLE;
  octets_t     request;
  int          expected_length = 0;
  realtime     first_time = 0;
  int          countdown = 0;
  logic [7:0]  reply_bytes [0:2047];
  int          reply_size = 0;
  int          read_index = 0;
  int          cycle = 0;
  int          last_read_cycle = 0;
  int          padding = 0;

  frame_record delivered [$];
  event        delivery_done;
  int          requests_taken = 0;
  int          replies_started = 0;
  int          replies_done = 0;

  initial begin
    request_ready = 1'b0;
    reply_start = 1'b0;
    reply_length = 16'h0000;
  end

  logic idle;

  assign idle = state == IDLE;
  assign reply_data = reply_bytes[read_index[10:0]];

  always @(posedge clock) begin
    cycle++;
    reply_start <= 1'b0;
    if (reset) begin
      state = IDLE;
      request_ready <= 1'b0;
      read_index <= 0;
    end else begin

      // REQUEST BYTES
      if (request_valid && request_ready) begin
        if (state != TAKING) begin
          if (!request_first)
            check_failed("request_protocol", $sformatf("%s: first byte %02x without request_first", NAME, request_data));
          request = {};
          expected_length = int'(request_length);
          first_time = $realtime;
          state = TAKING;
        end else if (request_first) begin
          check_failed("request_protocol", $sformatf("%s: request_first inside a request, after %0d bytes", NAME,
                                                     request.size()));
        end
        request.push_back(request_data);
        if (request_last) begin
          automatic frame_record record = new($sformatf("%s request %0d", NAME, requests_taken), request);
          if (request.size() != expected_length + planted_length)
            check_failed("request_protocol", $sformatf("%s: %0d bytes between request_first and request_last, request_length %0d",
                                                       NAME, request.size(), expected_length));
          record.at = first_time;
          delivered.push_back(record);
          requests_taken++;
          -> delivery_done;
          request_ready <= 1'b0;
          countdown = latency;
          state = WORKING;
        end
      end else if (state == IDLE) begin
        request_ready <= 1'b1;
      end

      // REPLY
      if (reply_read) begin
        if (state != REPLYING || read_index >= reply_size)
          check_failed("reply_protocol", $sformatf("%s: reply_read with %0d of %0d bytes read, no reply open", NAME,
                                                   read_index, reply_size));
        else
          read_index <= read_index + 1;
        last_read_cycle = cycle;
      end

      // The pad and the FCS must leave after the last payload byte, so reply_done
      // cannot come sooner. The 64-cycle limit is this model's own bound.
      if (reply_done) begin
        if (state != REPLYING)
          check_failed("reply_protocol", $sformatf("%s: reply_done with no reply open", NAME));
        else if (read_index != reply_size)
          check_failed("reply_protocol", $sformatf("%s: reply_done after %0d of %0d bytes read", NAME, read_index,
                                                   reply_size));
        else if (cycle - last_read_cycle < 4 + padding + planted_done || cycle - last_read_cycle > 64)
          check_failed("reply_protocol", $sformatf("%s: reply_done %0d cycles after the last read, %0d pad bytes",
                                                   NAME, cycle - last_read_cycle, padding));
        replies_done++;
        countdown = hold;
        state = RESTING;
      end

      case (state)
        WORKING: begin
          if (countdown > 0) countdown--;
          else if (request_well_formed(request)) begin
            automatic octets_t reply = echo_reply(request);
            foreach (reply[k]) reply_bytes[k] = reply[k];
            reply_size = reply.size();
            padding = 42 + reply_size < 60 ? 60 - 42 - reply_size : 0;
            read_index <= 0;
            reply_length <= 16'(reply_size);
            reply_start <= 1'b1;
            replies_started++;
            state = REPLYING;
          end else begin
            countdown = hold;
            state = RESTING;
          end
        end
        RESTING: begin
          if (countdown > 0) countdown--;
          else begin
            request_ready <= 1'b1;
            state = IDLE;
          end
        end
        default: ;
      endcase
    end
  end

endmodule
