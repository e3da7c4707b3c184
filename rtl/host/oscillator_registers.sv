// Clock status and soft-reset registers in the oscillator domain.
module oscillator_registers (
  input  logic        clock,                  // 25 MHz oscillator
  input  logic        reset,                  // power-on

  input  logic        access_valid,           // register bus slave
  input  logic        access_write,
  input  logic [27:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [2:0]  access_status,
  output logic [31:0] access_read_data,

  input  logic        bunch_present,          // from clock_monitor
  input  logic        lock_present,
  input  logic        running,
  input  logic [15:0] clock_losses,

  input  logic        reply_toggle,           // ethernet, asynchronous
  input  logic        access_cut,             // bus master, asynchronous
  output logic [7:0]  soft_reset_request      // to clock_monitor soft_reset_tag
);

  localparam logic [2:0] DONE = 3'd0;
  localparam logic [2:0] NO_REGISTER = 3'd1;
  localparam logic [2:0] READ_ONLY = 3'd6;
  localparam logic [2:0] OLDER_TAG = 3'd7;

  localparam logic [27:0] CLOCK_ADDRESS = 28'h00002;
  localparam logic [27:0] SOFT_RESET_ADDRESS = 28'h00003;

  // SOFT-RESET TAG
  // Only the configuration sets the tag and the released copy, because a
  // cleared tag would let a repeated request reset the card again.
  logic [7:0] soft_reset_tag;
  logic [7:0] tag_step;
  logic       tag_write;
  logic       tag_ahead;

  initial begin
    soft_reset_tag     = '0;
    soft_reset_request = '0;
  end

  assign tag_write = access_valid && access_write && access_address == SOFT_RESET_ADDRESS;
  assign tag_step  = access_write_data[7:0] - soft_reset_tag;
  assign tag_ahead = tag_step != 8'd0 && !tag_step[7];

  always_ff @(posedge clock) begin
    if (!reset && tag_write && tag_ahead) soft_reset_tag <= access_write_data[7:0];
  end

  // RELEASE AFTER THE REPLY
  // The clock monitor resets the bunch domains when the released tag
  // changes, so a toggle without a new tag does nothing.
  (* async_reg = "true" *) logic [1:0] reply_sync;
  (* async_reg = "true" *) logic [1:0] cut_sync;
  logic reply_seen;

  always_ff @(posedge clock) begin
    if (reset) begin
      reply_sync <= '0;
      cut_sync   <= '0;
      reply_seen <= 1'b0;
    end else begin
      reply_sync <= {reply_sync[0], reply_toggle};
      cut_sync   <= {cut_sync[0], access_cut};
      reply_seen <= reply_sync[1];
    end
  end

  // A tag taken by an access that an Ethernet reset cut is released at
  // once, because the engine never learns of it and no reply follows. The
  // tag is stored at least two cycles after the request of the next access
  // is seen, and by then cut_sync is low.
  always_ff @(posedge clock) begin
    if (!reset && (reply_sync[1] != reply_seen || cut_sync[1])) soft_reset_request <= soft_reset_tag;
  end

  // REGISTER ACCESS
  // A write that takes a new tag is answered with read data bit 0 set. The
  // bus master turns it into soft_reset_taken and sends zero to the host.
  always_ff @(posedge clock) begin
    if (reset) access_done <= 1'b0;
    else       access_done <= access_valid;

    access_status    <= NO_REGISTER;
    access_read_data <= '0;
    if (access_address == CLOCK_ADDRESS) begin
      access_status <= access_write ? READ_ONLY : DONE;
      if (!access_write) access_read_data <= {clock_losses, 13'd0, running, lock_present, bunch_present};
    end else if (access_address == SOFT_RESET_ADDRESS) begin
      access_status    <= access_write && tag_step[7] ? OLDER_TAG : DONE;
      access_read_data <= access_write ? {31'd0, tag_ahead} : {24'd0, soft_reset_tag};
    end
  end

  // Only the tag field of a write is used
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = ^access_write_data[31:8];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
