// Processing-domain registers behind the register bus slave.
module processing_registers (
  input  logic        clock,                  // processing
  input  logic        reset,                  // bunch-domain reset

  input  logic        access_valid,           // register bus slave
  input  logic        access_write,
  input  logic [27:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [2:0]  access_status,
  output logic [31:0] access_read_data,

  output logic        host_write_enable,      // salado_core host port
  output logic [19:0] host_write_address,
  output logic [31:0] host_write_data,
  input  logic        host_write_refused,
  output logic        host_read_enable,       // table addresses only
  output logic [14:0] host_read_address,
  input  logic        host_read_done,
  input  logic [31:0] host_read_data,
  input  logic        running,
  input  logic [35:0] link_mask,
  input  logic [9:0]  seed_threshold,
  input  logic [9:0]  ht_threshold,
  input  logic [11:0][15:0] pileup_coefficient,  // index 6 side + ring
  input  logic [11:0][15:0] calibration,

  input  logic        grid_acquired,          // right gearing, asynchronous
  input  logic        grid_provisional,
  input  logic [15:0] grid_acquisitions,

  input  logic        spy_armed,              // spy buffer
  input  logic        spy_frozen,
  input  logic [11:0] spy_first_event,
  output logic        spy_arm_pulse,

  output logic [35:0] realign_pulse,

  output logic        offset_write,           // event grid stored offsets
  output logic [3:0]  offset_link,            // 0 to 8 for links 18 to 26
  output logic [9:0]  offset_value            // 9 valid, 8:0 signed bits
);

  localparam logic [2:0] DONE = 3'd0;
  localparam logic [2:0] NO_REGISTER = 3'd1;
  localparam logic [2:0] WHILE_RUNNING = 3'd2;
  localparam logic [2:0] READ_ONLY = 3'd6;
  localparam logic [2:0] OLDER_TAG = 3'd7;

  typedef enum logic [3:0] {
    NONE,
    RUN,
    MASK_LOW,
    MASK_HIGH,
    PARAMETER,
    OFFSET,
    TABLE,                                    // read through the core's host read port
    GRID,
    REALIGN,
    SPY_ARM,
    SPY_STATUS,
    LINK_STATUS
  } register_t;

  // ADDRESS DECODE
  // The ranges are matched on hex digits, because constant compares of the
  // whole address each take a carry chain.
  register_t   kind;

  always_comb begin
    kind = NONE;
    casez (access_address)
      28'h0000010:                           kind = RUN;
      28'h0000011, 28'h0000012:              kind = PARAMETER;
      28'h0000013:                           kind = MASK_LOW;
      28'h0000014:                           kind = MASK_HIGH;
      28'h000002?, 28'h000003?:              if (access_address[3:2] != 2'b11) kind = PARAMETER;
      28'h0000040:                           kind = GRID;
      28'h000004?:                           if (access_address[3]) kind = OFFSET;
      28'h0000050:                           kind = OFFSET;
      28'h0000060:                           kind = REALIGN;
      28'h0000061:                           kind = SPY_ARM;
      28'h0000062:                           kind = SPY_STATUS;
      28'h000010?, 28'h000011?:              kind = LINK_STATUS;
      28'h000012?:                           if (access_address[3:2] == 2'b00) kind = LINK_STATUS;
      28'h00010??, 28'h00012??:              kind = TABLE;
      28'h00011??, 28'h00013??:              if (access_address[7:4] <= 4'hA) kind = TABLE;
      28'h0004???, 28'h0005???, 28'h0006???: kind = TABLE;
      default: ;
    endcase
  end

  // CAPTURE
  // The address and data are held through the access, so the decode is
  // registered here and every later stage works from the stage registers.
  logic        stage_valid;
  logic        stage_write;
  register_t   stage_kind;
  logic [13:0] stage_data;                    // link and tag fields
  logic        stage_offset_valid;

  always_ff @(posedge clock) begin
    if (reset) stage_valid <= 1'b0;
    else       stage_valid <= access_valid;
    stage_write        <= access_write;
    stage_kind         <= kind;
    stage_data         <= access_write_data[13:0];
    stage_offset_valid <= access_write_data[31];
    host_write_address <= access_address[19:0];
    host_write_data    <= access_write_data;
  end

  // CORE WRITE
  logic core_register;
  logic table_read;

  assign core_register = stage_kind inside {RUN, MASK_LOW, MASK_HIGH, PARAMETER, TABLE};
  assign table_read    = stage_valid && !stage_write && stage_kind == TABLE;

  always_ff @(posedge clock) begin
    if (reset) host_write_enable <= 1'b0;
    else       host_write_enable <= stage_valid && stage_write && core_register;
  end

  // STORED OFFSETS
  // Refused like a table write while the run bit is set. Reads are answered
  // in front of this block. The link and value load only with the strobe, so
  // that synthesis cannot merge them with the core's copy of the address.
  logic offset_take;

  assign offset_take = stage_valid && stage_write && stage_kind == OFFSET && !running;

  always_ff @(posedge clock) begin
    if (reset) offset_write <= 1'b0;
    else       offset_write <= offset_take;
    if (offset_take) begin
      offset_link  <= 4'(host_write_address[4:0] - 5'h08);
      offset_value <= {stage_offset_valid, stage_data[8:0]};
    end
  end

  // ONE-SHOT TAGS
  // The tags are set only by the configuration and keep their value through
  // bunch-domain resets, so that a repeated request never acts twice. The tag
  // compare is registered, and a tag is then stored in the same cycle as its
  // pulse starts, and not at all in reset. The next access to a tag register
  // comes long after the store.
  logic [7:0]  realign_tag;
  logic [5:0]  realign_link;
  logic [7:0]  spy_arm_tag;
  logic [7:0]  tag_step;
  logic        tag_ahead;
  logic        realign_take;
  logic        spy_arm_take;
  logic [35:0] realign_select;

  initial begin
    realign_tag  = '0;
    realign_link = '0;
    spy_arm_tag  = '0;
  end

  assign tag_step  = stage_data[7:0] - (stage_kind == REALIGN ? realign_tag : spy_arm_tag);
  assign tag_ahead = tag_step != 8'd0 && !tag_step[7];

  // A link field above 35 shifts the select out, so no link realigns
  always_ff @(posedge clock) begin
    if (reset) begin
      realign_take <= 1'b0;
      spy_arm_take <= 1'b0;
    end else begin
      realign_take <= stage_valid && stage_write && stage_kind == REALIGN && tag_ahead;
      spy_arm_take <= stage_valid && stage_write && stage_kind == SPY_ARM && tag_ahead;
    end
    realign_select <= 36'd1 << stage_data[13:8];
  end

  always_ff @(posedge clock) begin
    if (!reset && realign_take) begin
      realign_tag  <= stage_data[7:0];
      realign_link <= stage_data[13:8];
    end
    if (!reset && spy_arm_take) spy_arm_tag <= stage_data[7:0];
  end

  // The strobes start low, as the configuration leaves them, because the
  // toggle crossings behind them sample them before the first reset edge.
  initial begin
    realign_pulse = '0;
    spy_arm_pulse = 1'b0;
    offset_write  = 1'b0;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      realign_pulse <= '0;
      spy_arm_pulse <= 1'b0;
    end else begin
      realign_pulse <= realign_select & {36{realign_take}};
      spy_arm_pulse <= spy_arm_take;
    end
  end

  // GRID STATUS CROSSING
  // The acquisition count moves at most once in several events, so a sample
  // that equals the one before it is never a mix of two counts.
  (* async_reg = "true" *) logic [17:0] grid_meta;
  (* async_reg = "true" *) logic [17:0] grid_sync;
  logic [15:0] acquisitions_last;
  logic [15:0] acquisitions;

  always_ff @(posedge clock) begin
    grid_meta         <= {grid_provisional, grid_acquired, grid_acquisitions};
    grid_sync         <= grid_meta;
    acquisitions_last <= grid_sync[15:0];
    if (grid_sync[15:0] == acquisitions_last) acquisitions <= acquisitions_last;
  end

  // PARAMETER READ SELECT
  logic [3:0]  parameter_index;
  logic [15:0] parameter_value;

  assign parameter_index = host_write_address[3:0];

  always_comb begin
    unique case (host_write_address[5:4])
      2'b01:   parameter_value = {6'd0, parameter_index[0] ? seed_threshold : ht_threshold};
      2'b10:   parameter_value = pileup_coefficient[parameter_index];
      default: parameter_value = calibration[parameter_index];
    endcase
  end

  // TABLE READS
  // The core answers a table read once the datapath leaves the table's read
  // port free, within 24 cycles. A read left without an answer for 48 cycles,
  // as in a bench without the core, gets status 1.
  localparam int TABLE_READ_CYCLES = 48;

  logic       table_waiting;
  logic [5:0] table_wait_count;
  logic       table_answer;

  assign table_answer = table_waiting && (host_read_done || table_wait_count == 6'(TABLE_READ_CYCLES - 1));

  always_ff @(posedge clock) begin
    if (reset) begin
      host_read_enable <= 1'b0;
      table_waiting    <= 1'b0;
    end else begin
      host_read_enable <= table_read;
      if (host_read_enable)  table_waiting <= 1'b1;
      else if (table_answer) table_waiting <= 1'b0;
    end
    table_wait_count <= host_read_enable ? '0 : table_wait_count + 1'b1;
    if (table_read) host_read_address <= access_address[14:0];
  end

  // READ DATA AND STATUS
  // A core write learns its status one cycle later from host_write_refused,
  // so every other access waits a cycle as well. The status and the read
  // data hold through that cycle because the access is held.
  logic       result_waiting;
  logic       result_valid;
  logic       result_core;
  logic [2:0] result_status;

  always_ff @(posedge clock) begin
    if (reset) begin
      result_waiting <= 1'b0;
      result_valid   <= 1'b0;
    end else begin
      result_waiting <= stage_valid && !table_read;
      result_valid   <= result_waiting || table_answer;
    end
    result_core <= host_write_enable;

    case (stage_kind)
      RUN, MASK_LOW, MASK_HIGH,
      PARAMETER:                result_status <= DONE;
      GRID, SPY_STATUS:         result_status <= stage_write ? READ_ONLY : DONE;
      REALIGN, SPY_ARM:         result_status <= stage_write && tag_step[7] ? OLDER_TAG : DONE;
      LINK_STATUS:              result_status <= stage_write ? READ_ONLY : NO_REGISTER;
      TABLE:                    result_status <= host_read_done ? DONE : NO_REGISTER;
      OFFSET:                   result_status <= !stage_write ? NO_REGISTER : running ? WHILE_RUNNING : DONE;
      default:                  result_status <= NO_REGISTER;
    endcase

    if (stage_valid) begin
      access_read_data <= '0;
      if (!stage_write) begin
        case (stage_kind)
          RUN:        access_read_data <= {31'd0, running};
          MASK_LOW:   access_read_data <= link_mask[31:0];
          MASK_HIGH:  access_read_data <= {28'd0, link_mask[35:32]};
          PARAMETER:  access_read_data <= {16'd0, parameter_value};
          GRID:       access_read_data <= {acquisitions, 14'd0, grid_sync[17:16]};
          REALIGN:    access_read_data <= {18'd0, realign_link, realign_tag};
          SPY_ARM:    access_read_data <= {24'd0, spy_arm_tag};
          SPY_STATUS: access_read_data <= {4'd0, spy_first_event, 14'd0, spy_frozen, spy_armed};
          default: ;
        endcase
      end
    end
    if (table_waiting && host_read_done) access_read_data <= host_read_data;
  end

  always_ff @(posedge clock) begin
    if (reset) access_done <= 1'b0;
    else       access_done <= result_valid;
    if (!result_core)            access_status <= result_status;
    else if (host_write_refused) access_status <= WHILE_RUNNING;
    else                         access_status <= DONE;
  end

endmodule
