// Shared sizes, frame constants and parameter defaults.
package salado_pkg;

  // GEOMETRY
  localparam int SIDES = 2;
  localparam int RINGS = 6;
  localparam int COLUMNS = 36;
  localparam int JETS = 16;                    // sorted jets per side
  localparam int SENT_JETS = 6;                // jets per output link

  // WIDTHS
  localparam int TOWER_WIDTH = 10;
  localparam int WORD_WIDTH = 12;
  localparam int SUM_WIDTH = 15;               // window sum, 25 x 1023
  localparam int POSITION_WIDTH = 8;
  localparam int JET_ET_WIDTH = 10;
  localparam int RANK_WIDTH = 6;

  // FRAMES
  localparam int FRAME_WORDS = 16;
  localparam logic [11:0] IDLE_WORD_0 = 12'hE89;
  localparam logic [11:0] IDLE_WORD_1 = 12'h176;
  localparam logic [11:0] CRC_POLYNOMIAL = 12'h80F;
  localparam logic [11:0] CRC_INITIAL = 12'hFFF;

  // SCHEDULE, cycles after event_start
  localparam int FLAGS_READY = 7;
  localparam int CORRECTED_FIRST = 9;          // minus side rings 0 to 2, one entry per cycle after
  localparam int CORRECTED_READY = 12;
  localparam int STREAM_FIRST = 12;            // raw tower group 0 on tower_stream, one group per cycle after
  localparam int SEED_FIRST_RING = 12;         // minus side ring 0
  localparam int SEED_SIDE_OFFSET = 6;         // plus side ring 0 at SEED_FIRST_RING + 6
  localparam int JETS_READY = 28;
  localparam int FINAL_READY = 44;
  localparam int SUMS_READY = 46;
  localparam int FRAMES_READY = 48;

  // ENERGY SUM STREAMS
  // Stream c of the energy sums carries column c, and group g the frame's
  // tower word g, that is ring g mod 6 of side g / 6. Streams 2q and 2q + 1
  // read neighbouring columns of one side and ring, so one coefficient word
  // serves both.
  localparam int STREAMS = COLUMNS;
  localparam int STREAM_GROUPS = SIDES * RINGS;

  function automatic int tower_address(int stream, int group);
    return group * COLUMNS + stream;
  endfunction

  // PARAMETER DEFAULTS
  localparam logic [9:0] SEED_THRESHOLD_DEFAULT = 10'd1;
  localparam logic [9:0] HT_THRESHOLD_DEFAULT = 10'd10;
  localparam logic [15:0] PILEUP_COEFFICIENT_DEFAULT = 16'd1820;
  localparam logic [15:0] CALIBRATION_DEFAULT = 16'd4096;

endpackage
