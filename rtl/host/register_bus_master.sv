// Register bus master in the Ethernet domain for one target domain.
module register_bus_master #(
  parameter int QUIET_CYCLES = 16,        // request, acknowledge and busy low before an access
  parameter int TIMEOUT_CYCLES = 250      // 2 us
) (
  input  logic        clock,              // ethernet, 125 MHz
  input  logic        reset,

  // request engine
  input  logic        bus_start,
  input  logic        bus_write,
  input  logic [27:0] bus_address,        // held until bus_done
  input  logic [31:0] bus_write_data,     // held until bus_done
  output logic        bus_done,
  output logic [2:0]  bus_status,
  output logic [31:0] bus_read_data,
  output logic        bus_taken,          // with bus_done, a write answered with read data bit 0 set

  // target domain, asynchronous
  input  logic        target_in_reset,
  input  logic        target_clock_absent,

  // register_bus_slave
  output logic        request,
  output logic        request_write,
  output logic [27:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,        // asynchronous
  input  logic        busy,               // asynchronous
  input  logic [2:0]  acknowledge_status, // held while acknowledge is high
  input  logic [31:0] acknowledge_read_data,
  output logic        access_cut          // to the target, asynchronous
);

  localparam logic [2:0] STATUS_IN_RESET = 3'd3;
  localparam logic [2:0] STATUS_NO_CLOCK = 3'd4;
  localparam int QUIET_BITS = $clog2(QUIET_CYCLES + 1);
  localparam int TIMEOUT_BITS = $clog2(TIMEOUT_CYCLES);

  typedef enum logic [1:0] {IDLE, ISSUE, WAIT} state_t;

  state_t state;

  // SYNCHRONIZERS
  logic acknowledge_seen;
  logic busy_seen;
  logic in_reset_seen;
  logic clock_absent_seen;

  sync_level #(.WIDTH(4)) target_capture (
    .clock(clock),
    .in   ({acknowledge, busy, target_in_reset, target_clock_absent}),
    .out  ({acknowledge_seen, busy_seen, in_reset_seen, clock_absent_seen})
  );

  // QUIET TIME
  // Busy covers the slave from its capture to its return to idle, so an
  // access abandoned by an Ethernet reset is seen however long the far side
  // takes. The quiet time then only has to outlast the slave's request
  // synchronizer.
  logic [QUIET_BITS-1:0] quiet;
  logic                  quiet_done;

  assign quiet_done = quiet == QUIET_BITS'(QUIET_CYCLES);

  always_ff @(posedge clock) begin
    if (reset || request || acknowledge_seen || busy_seen) quiet <= '0;
    else if (!quiet_done)                                  quiet <= quiet + 1'b1;
  end

  // ACCESS SEQUENCE
  logic                    write_pending;
  logic                    issue;
  logic [TIMEOUT_BITS-1:0] timer;
  logic                    timer_done;

  assign issue      = state == ISSUE && !in_reset_seen && quiet_done;
  assign timer_done = timer == TIMEOUT_BITS'(TIMEOUT_CYCLES - 1);

  always_ff @(posedge clock) begin
    if (reset) begin
      state    <= IDLE;
      request  <= 1'b0;
      bus_done <= 1'b0;
    end else begin
      bus_done <= 1'b0;
      unique case (state)
        IDLE:
          if (bus_start) state <= ISSUE;

        ISSUE:
          if (in_reset_seen) begin
            bus_done <= 1'b1;
            state    <= IDLE;
          end else if (quiet_done) begin
            request <= 1'b1;
            state   <= WAIT;
          end

        WAIT:
          if (acknowledge_seen || in_reset_seen || timer_done) begin
            bus_done <= 1'b1;
            request  <= 1'b0;
            state    <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (state != WAIT) timer <= '0;
    else               timer <= timer + 1'b1;
  end

  // CUT ACCESS
  // An Ethernet reset that drops the request, or that meets bus_done, cuts
  // an access that the far side may carry out late or has already done, and
  // whose result the engine never takes. Access_cut stays high until the
  // quiet time after it has passed, so the far side can tell that access from
  // the next one, whose request never rises before access_cut falls.
  initial begin
    request    = 1'b0;
    access_cut = 1'b0;
  end

  always_ff @(posedge clock) begin
    if (reset && (request || bus_done)) access_cut <= 1'b1;
    else if (!reset && quiet_done)      access_cut <= 1'b0;
  end

  // ADDRESS AND DATA
  // No reset, so that an access cut off by an Ethernet reset keeps its
  // address and data until the quiet time has passed.
  always_ff @(posedge clock) begin
    if (state == IDLE && bus_start) write_pending <= bus_write;
    if (issue) begin
      request_write      <= write_pending;
      request_address    <= bus_address;
      request_write_data <= bus_write_data;
    end
  end

  // RESULT
  // An acknowledge takes precedence over a reset seen in the same cycle,
  // because the slave has then finished the access.
  always_ff @(posedge clock) begin
    bus_taken <= 1'b0;
    if (state == ISSUE) begin
      bus_status    <= clock_absent_seen ? STATUS_NO_CLOCK : STATUS_IN_RESET;
      bus_read_data <= '0;
    end else if (state == WAIT) begin
      if (acknowledge_seen) begin
        bus_status    <= acknowledge_status;
        bus_read_data <= request_write ? '0 : acknowledge_read_data;
        bus_taken     <= !reset && request_write && acknowledge_status == '0 && acknowledge_read_data[0];
      end else begin
        bus_status    <= clock_absent_seen || !in_reset_seen ? STATUS_NO_CLOCK : STATUS_IN_RESET;
        bus_read_data <= '0;
      end
    end
  end

endmodule
