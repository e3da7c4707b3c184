// Energy sums with host writes, reads and resets of one to six cycles swept over every cycle of an event.
module tb_energy_sums_sweep;
  import salado_pkg::*;

  logic clock = 0;
  always #6.25 clock = ~clock;

  logic reset = 1, event_start = 0;
  logic [STREAMS-1:0][TOWER_WIDTH-1:0] tower_stream = '0;
  logic [SIDES-1:0][JETS-1:0] calibrated_valid = '0;
  logic [SIDES-1:0][JETS-1:0][JET_ET_WIDTH-1:0] calibrated_et = '0;
  logic [9:0] ht_threshold = 10'd10;
  logic coefficient_write_enable = 0, coefficient_write_component = 0;
  logic [8:0] coefficient_write_address = '0;
  logic [17:0] coefficient_write_data = '0;
  logic coefficient_read_enable = 0, coefficient_read_component = 0;
  logic [8:0] coefficient_read_address = '0;
  logic coefficient_read_done;
  logic [17:0] coefficient_read_data;
  logic [18:0] et;
  logic signed [23:0] ex, ey;
  logic [23:0] met;
  logic [11:0] met_phi;
  logic [14:0] ht;
  logic sums_ready;
  logic [STREAMS-1:0][TOWER_WIDTH-1:0] spy_tower;
  logic [3:0] spy_group;
  logic spy_valid;

  energy_sums dut (.*);

  // REFERENCE TABLES
  logic [17:0] cosine_table [512];
  logic [17:0] sine_table [512];
  initial begin
    $readmemh("rtl/tables/cosine.mem", cosine_table);
    $readmemh("rtl/tables/sine.mem", sine_table);
  end

  int errors = 0;
  int current_len = 0, current_r = -1;
  int first_len = 1;
  initial void'($value$plusargs("FIRST_LEN=%d", first_len));
  int probe_hits = 0;
  int sums_checked = 0, reads_checked = 0, spy_checked = 0;

  // WRITE-HAZARD PROBE
  // A RAM write into the 36-bit word that a lane reads in the same cycle.
  always @(posedge clock) begin
    if (dut.coefficients.ram_write) begin
      for (int lane = 0; lane < 18; lane++)
        if (dut.coefficients.read_word[lane] == dut.coefficients.ram_address[8:1]
            && (dut.coefficients.read_enable || (lane == 0 && dut.coefficients.host_issue))) begin
          probe_hits++;
          if (probe_hits < 5) $display("PROBE lane %0d word %0d written while read at %0t", lane,
                                       dut.coefficients.ram_address[8:1], $time);
        end
    end
  end

  // EVENT DRIVER
  int cycle = 0;                                  // cycle since the last event_start
  int s_count = 1000;
  logic [11:0][STREAMS-1:0][TOWER_WIDTH-1:0] towers, towers_next;
  logic valid_event = 0;                          // the event in flight is to be checked
  logic signed [40:0] expect_ex_old, expect_ex_new, expect_ey_old, expect_ey_new;
  int expect_et;
  int written_entry = -1;
  logic [17:0] written_old, written_new;
  logic written_component;

  function automatic void expected(output int et_value, output logic signed [40:0] cx, output logic signed [40:0] sy);
    longint sum_c, sum_s;
    et_value = 0; sum_c = 0; sum_s = 0;
    for (int g = 0; g < 12; g++)
      for (int c = 0; c < 36; c++) begin
        et_value += towers[g][c];
        sum_c += longint'(towers[g][c]) * longint'($signed(cosine_table[g * 36 + c]));
        sum_s += longint'(towers[g][c]) * longint'($signed(sine_table[g * 36 + c]));
      end
    cx = 41'(sum_c >>> 14);
    sy = 41'(sum_s >>> 14);
  endfunction

  typedef struct { int et; logic signed [40:0] ex_old, ex_new, ey_old, ey_new; } expect_t;
  expect_t queue [$];

  always @(negedge clock) begin
    if (sums_ready) begin
      if (queue.size() == 0) begin
        errors++;
        $display("ERROR sums_ready without an event at %0t", $time);
      end else begin
        expect_t e;
        logic ok_old, ok_new;
        e = queue.pop_front();
        ok_old = et == 19'(e.et) && ex == 24'(e.ex_old) && ey == 24'(e.ey_old);
        ok_new = et == 19'(e.et) && ex == 24'(e.ex_new) && ey == 24'(e.ey_new);
        if (!(ok_old || ok_new)) begin
          errors++;
          $display("ERROR sums len %0d r %0d", current_len, current_r);
          if (errors < 0) $display("ERROR sums at %0t: et %0d/%0d ex %0d/%0d,%0d ey %0d/%0d,%0d", $time,
                                    et, e.et, ex, e.ex_old, e.ex_new, ey, e.ey_old, e.ey_new);
        end
        sums_checked++;
      end
    end
  end

  task automatic run_event(input int gap, input int write_at, input int read_at, input int reset_at, input int reset_length);
    // gap: cycles until the next event_start
    int ex_a, ey_a, ex_b, ey_b;
    for (int g = 0; g < 12; g++)
      for (int c = 0; c < 36; c++) towers[g][c] = ($urandom % 8 == 0) ? 10'h3FF : 10'($urandom);
    expected(expect_et, expect_ex_old, expect_ey_old);
    expect_ex_new = expect_ex_old;
    expect_ey_new = expect_ey_old;
    valid_event = 1;
    written_entry = -1;
    for (int s = 0; s < gap; s++) begin
      @(negedge clock);
      // outputs of cycle s
      if (valid_event && !reset && s >= 13 && s < 25) begin
        if (!spy_valid || spy_group != 4'(s - 13) || spy_tower != towers[s - 13]) begin
          errors++;
          if (errors < 10) $display("ERROR spy at s=%0d: valid %0d group %0d", s, spy_valid, spy_group);
        end
        spy_checked++;
      end
      // inputs of cycle s
      event_start = (s == 0) && !(reset_at == 0);
      if (s == 0 && !(reset_at == 0)) begin
        queue.push_back('{expect_et, expect_ex_old, expect_ex_new, expect_ey_old, expect_ey_new});
      end
      if (s >= 12 && s < 24) tower_stream = towers[s - 12];
      else for (int c = 0; c < 36; c++) tower_stream[c] = 10'($urandom);
      coefficient_write_enable = 0;
      if (s == write_at) begin
        int row, column;
        row = (s + 3 - 11);
        if (row < 0) row = 0;
        if (row > 11) row = 11;
        column = $urandom % 36;
        written_entry = row * 36 + column;
        written_component = $urandom % 2;
        written_new = 18'($urandom);
        coefficient_write_enable = 1;
        coefficient_write_component = written_component;
        coefficient_write_address = 9'(written_entry);
        coefficient_write_data = written_new;
        if (written_component) sine_table[written_entry] = written_new;
        else cosine_table[written_entry] = written_new;
        expected(expect_et, expect_ex_new, expect_ey_new);
        queue[queue.size() - 1] = '{expect_et, expect_ex_old, expect_ex_new, expect_ey_old, expect_ey_new};
      end
      coefficient_read_enable = (s == read_at);
      if (s == read_at) begin
        coefficient_read_component = 1'($urandom % 2);
        coefficient_read_address = 9'($urandom % 432);
      end
      reset = (reset_at >= 0 && s >= reset_at && s < reset_at + reset_length);
      if (reset) queue.delete();
      if (reset_at >= 0 && s == reset_at) valid_event = 0;
    end
  endtask

  // host read checker
  logic pending_read = 0;
  logic read_issue_seen = 0;
  always @(posedge clock) read_issue_seen <= coefficient_read_enable;
  logic [8:0] read_address_q; logic read_component_q;
  always @(posedge clock) if (coefficient_read_enable) begin read_address_q <= coefficient_read_address; read_component_q <= coefficient_read_component; end
  logic [17:0] read_expect;
  int read_wait;
  always @(negedge clock) begin
    if (read_issue_seen) begin
      pending_read <= 1;
      read_wait <= 0;
      read_expect <= read_component_q ? sine_table[read_address_q] : cosine_table[read_address_q];
    end else if (pending_read) begin
      read_wait <= read_wait + 1;
      if (coefficient_read_done) begin
        pending_read <= 0;
        reads_checked++;
        if (coefficient_read_data != read_expect) begin
          errors++;
          if (errors < 10) $display("ERROR read data %h expected %h", coefficient_read_data, read_expect);
        end
        if (read_wait > 16) begin
          errors++;
          $display("ERROR read took %0d cycles", read_wait);
        end
      end else if (read_wait > 40) begin
        errors++;
        pending_read <= 0;
        $display("ERROR read never answered");
      end
    end
  end

  initial begin
    repeat (5) @(negedge clock);
    reset = 0;
    repeat (3) @(negedge clock);
    // plain events at 32 and 30 cycles
    for (int e = 0; e < 6; e++) run_event((e % 2) ? 30 : 32, -1, -1, -1, 0);
    // a write in every cycle of the event, row chosen to meet the lanes
    for (int w = 0; w < 32; w++) run_event(32, w, -1, -1, 0);
    run_event(48, -1, -1, -1, 0);
    // a host read in every cycle
    for (int r = 0; r < 32; r++) run_event(32, -1, r, -1, 0);
    run_event(48, -1, -1, -1, 0);
    // resets of one to six cycles in every cycle from s = 8 to 45, each followed by two clean events
    for (int len = first_len; len <= 6; len++)
      for (int r = 8; r < 46; r++) begin
        current_len = len; current_r = r;
        run_event(48, -1, -1, r, len);
        run_event(32, -1, -1, -1, 0);
        run_event(48, -1, -1, -1, 0);
      end
    $display("CHECKS sums %0d spy %0d reads %0d probe %0d errors %0d", sums_checked, spy_checked, reads_checked,
             probe_hits, errors);
    if (errors == 0 && probe_hits == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end
endmodule
