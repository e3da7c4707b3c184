// Transmit buffer, 12-to-4-bit gearboxes and idle words of the three output links.
module output_transmitter import salado_pkg::*; #(
  // Bits between the reference header at the pins and the grid boundary,
  // counted through IDDRX2F, the receiver registers, the output register
  // and ODDRX2F, so that the header leaves 576 bits after the reference.
  parameter int TRANSMIT_LEAD = 20
) (
  // processing domain
  input  logic                                          processing_clock,
  input  logic                                          processing_reset,
  input  logic                                          event_start,
  input  logic [7:0]                                    expected_index,
  input  logic                                          frame_ready,
  input  logic [2:0][FRAME_WORDS-1:0][WORD_WIDTH-1:0]   frame_word,

  // right gearing domain
  input  logic                                          clock,
  input  logic                                          cadence_reset,  // I/O reset of the edge clocks
  input  logic                                          reset,
  input  logic [5:0]                                    grid_cycle,
  input  logic [1:0]                                    grid_bit,
  input  logic [7:0]                                    grid_index,
  input  logic [3:0]                                    frame_due,
  input  logic                                          restarted,
  output logic [2:0][3:0]                               transmit_data   // to ODDRX2F, bit 0 first
);

  // WRITE SIDE
  // The header word is the event number, on frame_word from s = 29, and it is read
  // first, so it goes into the event's slot at s = 30, some twenty cycles ahead of its
  // read. The previous event's words are all written by then, and the slot's last
  // reader, two events back, has sent it. Words 1 to 13 follow from the frame_ready
  // cycle on, one per cycle. Words 14 and 15 are never written, because the gearbox
  // sends its own idle words there. write_word rests at 1 and is set to 0 only for the
  // header cycle. Words 2 to 13 are selected a cycle ahead into next_data, which keeps
  // the word multiplexer out of the path to the block RAM.
  localparam int HEADER_WRITE = JETS_READY + 2;
  localparam logic [3:0] LAST_WRITTEN = 4'd13;

  logic [4:0]      since_start;               // s, held at 31
  logic            header_slot;
  logic            header_next;
  logic            header_write;
  logic [1:0][7:0] index_queue;
  logic [1:0]      queue_count;
  logic            write_start;
  logic            writing;
  logic [3:0]      write_word;
  logic            write_slot;
  logic            buffer_slot;
  logic [35:0]     next_data;
  logic [35:0]     write_data;

  assign header_next = since_start == 5'(HEADER_WRITE - 1);
  assign write_start = frame_ready && queue_count != 2'd0;
  assign buffer_slot = write_start ? index_queue[0][0] : write_slot;

  always_ff @(posedge processing_clock) begin
    if (processing_reset) begin
      since_start <= '1;
      header_slot <= 1'b0;
    end else if (event_start) begin
      since_start <= 5'd1;
      header_slot <= expected_index[0];
    end else if (since_start != '1) begin
      since_start <= since_start + 5'd1;
    end
  end

  always_ff @(posedge processing_clock) begin
    if (processing_reset) begin
      index_queue  <= '0;
      queue_count  <= '0;
      header_write <= 1'b0;
      writing      <= 1'b0;
      write_word   <= 4'd1;
      write_slot   <= 1'b0;
    end else begin
      header_write <= header_next;
      if (write_start) begin
        writing    <= 1'b1;
        write_word <= 4'd2;
        write_slot <= index_queue[0][0];
      end else if (writing) begin
        write_word <= write_word == LAST_WRITTEN ? 4'd1 : write_word + 4'd1;
        if (write_word == LAST_WRITTEN) writing <= 1'b0;
      end else if (header_next) begin
        write_word <= 4'd0;
        write_slot <= header_slot;
      end else begin
        write_word <= 4'd1;
      end

      case ({event_start, write_start})
        2'b10: begin
          index_queue[queue_count[0]] <= expected_index;
          if (queue_count != 2'd2) queue_count <= queue_count + 2'd1;
        end
        2'b01: begin
          index_queue[0] <= index_queue[1];
          queue_count    <= queue_count - 2'd1;
        end
        2'b11: begin
          if (queue_count == 2'd1) index_queue[0] <= expected_index;
          else begin
            index_queue[0] <= index_queue[1];
            index_queue[1] <= expected_index;
          end
        end
        default: ;
      endcase
    end
  end

  (* ram_style = "block" *) logic [35:0] buffer [32];

  always_ff @(posedge processing_clock) begin
    automatic logic [3:0] next_word = write_word + 4'd1;
    next_data <= {frame_word[2][next_word], frame_word[1][next_word], frame_word[0][next_word]};
  end

  always_comb begin
    if (header_write)     write_data = {frame_word[2][0], frame_word[1][0], frame_word[0][0]};
    else if (write_start) write_data = {frame_word[2][1], frame_word[1][1], frame_word[0][1]};
    else                  write_data = next_data;
  end

  always_ff @(posedge processing_clock)
    if (header_write || write_start || writing) buffer[{buffer_slot, write_word}] <= write_data;

  // TRANSMIT CADENCE
  // tx is the frame cycle of the group that enters the output register, so
  // frame bit 0 leaves TRANSMIT_LEAD bits before a grid boundary, three
  // intervals after its reference. The cadence is reset with the edge
  // clocks and runs free through the bunch-domain reset, so the links carry
  // idle words whenever the gearing clock runs.
  localparam int LEAD_POSITION = 192 - TRANSMIT_LEAD;

  logic [7:0] lead_position;
  logic [5:0] start_cycle;
  logic [1:0] shift;
  logic [5:0] tx_step;                        // tx less grid_cycle, modulo 48, one cycle ahead
  logic [5:0] tx_grid;
  logic [5:0] tx;
  logic [5:0] tx_next;
  logic       tx_last;                        // tx = 47, registered with tx
  logic [1:0] phase;
  logic [3:0] read_word;

  always_comb begin
    lead_position = 8'(LEAD_POSITION) + 8'(grid_bit);
    start_cycle   = 6'(lead_position >> 2);
    shift         = lead_position[1:0];
  end

  // Tables keep the division by three out of the timing path.
  function automatic logic [47:0][1:0] phases();
    for (int cycle = 0; cycle < 48; cycle++) phases[cycle] = 2'(cycle % 3);
  endfunction

  function automatic logic [47:0][3:0] next_words();
    for (int cycle = 0; cycle < 48; cycle++) next_words[cycle] = 4'((cycle + 2) / 3);
  endfunction

  function automatic logic [47:0] odd_words();
    for (int cycle = 0; cycle < 48; cycle++) odd_words[cycle] = 1'((cycle / 3) % 2);
  endfunction

  localparam logic [47:0][1:0] PHASE = phases();
  localparam logic [47:0][3:0] NEXT_WORD = next_words();
  localparam logic [47:0]      ODD_WORD = odd_words();

  // The grid position is taken a cycle ahead.
  always_ff @(posedge clock) begin
    tx_step <= 6'((3 + 48 - int'(start_cycle)) % 48);
    tx_grid <= 7'(grid_cycle) + 7'(tx_step) >= 7'd48 ? grid_cycle + tx_step - 6'd48 : grid_cycle + tx_step;
  end

  // RESTART HOLD
  // Frames whose event started before a grid restart still leave at the old
  // timing. The cadence then runs free, with the old bit shift, until the
  // last of them has left, and rejoins the grid at the end of that slot. A
  // frame of the new grid that starts within two cycles of the rejoin is
  // decided while the old cadence still runs. After a reset the cadence is
  // held the same way until the grid acquires, so the idle words move once,
  // at the acquisition, and not also when the reset ends.
  logic       hold;
  logic       waiting;                        // reset, no acquisition yet
  logic       releasing;                      // no old frame left, rejoin at tx 47
  logic       rejoin;                         // last old cycle, cadence takes the grid
  logic [1:0] hold_index;                     // next slot of the old cadence
  logic [1:0] old_pending;                    // due frames of hold_index and the slot after
  logic [1:0] hold_shift;
  logic       shift_late;                     // first group after a rejoin that lowers the shift
  logic [1:0] shift_rise;                     // bits that a rejoin adds to the shift
  logic [1:0] send_shift;

  assign rejoin     = hold && releasing && tx_last;
  assign send_shift = hold || shift_late ? hold_shift : shift;

  // Taken a cycle ahead. A restart in that cycle clears releasing, so shift
  // and hold_shift have their rejoin values whenever a rejoin follows.
  always_ff @(posedge clock) shift_rise <= shift > hold_shift ? shift - hold_shift : 2'd0;

  always_comb begin
    if (cadence_reset)                   tx_next = '0;
    else if (reset || (hold && !rejoin)) tx_next = tx_last ? 6'd0 : tx + 6'd1;
    else                                 tx_next = tx_grid;
  end

  always_ff @(posedge clock) begin
    tx        <= tx_next;
    tx_last   <= tx_next == 6'd47;
    phase     <= PHASE[tx_next];
    read_word <= NEXT_WORD[tx_next];
  end

  // READ SIDE
  logic        sending;
  logic        sending_next;
  logic        read_slot;
  logic [35:0] read_data;
  logic [2:0][11:0] word;
  logic [2:0][3:0]  previous;

  // Read in every cycle, so that a frame whose word 0 falls on the rejoin
  // cycle is read on time.
  always_ff @(posedge clock) read_data <= buffer[{read_slot, read_word}];

  logic [1:0] grid_slot;
  logic [1:0] send_index;                     // next slot of the grid cadence
  logic       old_decide;
  logic       grid_decide;

  always_comb begin
    grid_slot   = 2'(grid_index - 8'd2);
    old_decide  = hold && tx == 6'd45 && old_pending != '0;
    grid_decide = tx_grid == 6'd46 && !old_decide && !waiting && (!hold || releasing || tx == 6'd45);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      sending      <= 1'b0;
      sending_next <= 1'b0;
      read_slot    <= 1'b0;
      send_index   <= '0;
      hold         <= 1'b1;
      waiting      <= 1'b1;
      releasing    <= 1'b0;
      hold_index   <= '0;
      old_pending  <= '0;
      hold_shift   <= shift;
      shift_late   <= 1'b0;
    end else begin
      if (grid_decide) begin
        sending_next <= frame_due[grid_slot];
        read_slot    <= grid_slot[0];
        send_index   <= grid_slot + 2'd1;
      end

      // old cadence slots
      if (hold && tx == 6'd45) begin
        if (old_pending != '0) begin
          sending_next <= old_pending[0];
          read_slot    <= hold_index[0];
          hold_index   <= hold_index + 2'd1;
          old_pending  <= {1'b0, old_pending[1]};
        end else begin
          releasing <= !waiting;
          if (!grid_decide) sending_next <= 1'b0;
        end
      end
      // A rejoin that lowers the shift keeps the old one for one more group,
      // because that group still carries the last bits of the old slot's
      // final idle word. The lower shift then drops bits of the first idle
      // word on the new grid instead.
      shift_late <= rejoin && shift < hold_shift;
      if (rejoin) begin
        hold      <= 1'b0;
        releasing <= 1'b0;
      end

      // A second restart while the old cadence runs drops its frames.
      if (restarted) begin
        automatic logic [1:0] index = grid_decide ? grid_slot + 2'd1 : send_index;
        hold        <= 1'b1;
        waiting     <= 1'b0;
        releasing   <= 1'b0;
        if (!hold) begin
          hold_index  <= index;
          old_pending <= {frame_due[2'(index + 2'd1)], frame_due[index]};
          hold_shift  <= shift;
        end else begin
          old_pending <= '0;
        end
      end

      if (tx_last) sending <= sending_next;
    end
  end

  // GEARBOX
  // The block RAM output goes straight into word, and the idle words are put
  // in behind it, to keep a LUT off the RAM's unregistered output. On a rejoin
  // that moves the cadence, the slot of the old cadence that would start now
  // carries idle words. A rejoin can land inside a word of the new cadence,
  // so the idle word is then the one of the word that holds tx_grid, not of
  // the next word of the old cadence.
  logic        word_idle;
  logic        idle_odd;                      // IDLE_WORD_1 rather than IDLE_WORD_0
  logic [11:0] idle_word;

  always_ff @(posedge clock)
    if (phase == 2'd2) word <= read_data;

  always_ff @(posedge clock) begin
    if (cadence_reset) begin
      word_idle <= 1'b1;
      idle_odd  <= 1'b0;
    end else if (phase == 2'd2) begin
      automatic logic frame = (tx_last ? sending_next && !(rejoin && tx_grid != 6'd0) : sending) && !reset;
      word_idle <= !(frame && read_word < 4'd14);
      idle_odd  <= rejoin ? ODD_WORD[tx_grid] : read_word[0];
    end
  end

  assign idle_word = idle_odd ? IDLE_WORD_1 : IDLE_WORD_0;

  // A rejoin that raises the shift would send bits of the old slot's last
  // nibble a second time, inside the old frame's final idle word. previous
  // therefore takes that nibble shifted up by the rise, so its bits leave
  // once and zeros fill the added bit times, and a frame that starts at the
  // rejoin still leaves whole.
  logic [2:0][3:0] group;

  always_ff @(posedge clock) begin
    if (cadence_reset) begin
      previous <= '0;
      group    <= '0;
    end else begin
      for (int link = 0; link < 3; link++) begin
        automatic logic [11:0] sent = word_idle ? idle_word : word[link];
        automatic logic [3:0] current = sent[11 - 4 * int'(phase) -: 4];
        automatic logic [7:0] joined = {previous[link], current};
        automatic logic [3:0] shifted = joined[3 + int'(send_shift) -: 4];
        previous[link] <= rejoin && !restarted ? current << shift_rise : current;
        group[link]    <= {shifted[0], shifted[1], shifted[2], shifted[3]};
      end
    end
  end

  // The cadence reset forces the I/O cells' input low at once. The clock can
  // stop before the reset is clocked in, and the stale group would then leave
  // on the first edge after the restart. With the low pins before it, such a
  // group can complete a frame of zero words that ends in their CRC (0xC00).
  assign transmit_data = cadence_reset ? '0 : group;

endmodule
