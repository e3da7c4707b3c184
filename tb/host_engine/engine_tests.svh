    // COMMON STEPS
    task automatic single(input string label, input operation_t operation, input expect_t wanted, output int status,
                          output logic [31:0] value);
      operations_t operations;
      expects_t    expects;
      int          statuses [$];
      logic [31:0] data [$];
      operations.push_back(operation);
      expects.push_back(wanted);
      transact(label, operations, expects, statuses, data);
      status = statuses.size() > 0 ? statuses[0] : -1;
      value = data.size() > 0 ? data[0] : 32'hxxxx_xxxx;
    endtask

    task automatic set_run(input logic value);
      operations_t operations;
      operations.push_back(write_of(RUN, {31'h0, value}));
      modelled_quiet($sformatf("run bit %0d", value), operations);
    endtask

    task automatic set_parameter(input logic [27:0] address, input logic [31:0] value);
      operations_t operations;
      operations.push_back(write_of(address, value));
      modelled_quiet($sformatf("parameter %05x", address), operations);
    endtask

    // What the core holds at a parameter address
    function automatic logic [31:0] core_value(input logic [27:0] address);
      if (core.stored.exists(address[19:0])) return core.stored[address[19:0]] & field_mask(address);
      if (address == HT_THR) return 32'd10;
      if (address == SEED_THR) return 32'd1;
      if (address >= PILEUP && address <= PILEUP + 28'd11) return 32'd1820;
      if (address >= CALIB && address <= CALIB + 28'd11) return 32'd4096;
      return 32'h0;
    endfunction

    function automatic void check_core(input string label, input logic [27:0] address);
      if (core_value(address) !== (model_value[address] & field_mask(address)))
        check_failed("effect", $sformatf("%s: core holds %08x at %05x, expected %08x", label, core_value(address),
                                         address, model_value[address] & field_mask(address)));
    endfunction

    // Finds the value that a disturbed access left, checks it against the
    // values allowed, and takes it into the model. Tags are read over the
    // bus, and parameters are taken from the core.
    task automatic settle(input string label, input logic [27:0] address, input logic [31:0] first,
                          input logic [31:0] second, output logic [31:0] value);
      int status;
      if (class_of(address) == PARAMETER) begin
        processing_cycles(4);
        status = DONE;
        value = core_value(address);
      end else begin
        single({label, ", read back"}, read_of(address), status_only(DONE), status, value);
        value &= field_mask(address);
      end
      if (status == DONE && value !== (first & field_mask(address)) && value !== (second & field_mask(address)))
        check_failed("effect", $sformatf("%s: %05x reads %08x, expected %08x or %08x", label, address, value,
                                         first & field_mask(address), second & field_mask(address)));
      if (status != DONE) return;
      case (address)
        SPY_ARM: model_spy_tag = value[7:0];
        REALIGN: model_realign = value[13:0];
        SOFT_RESET: model_soft_tag = value[7:0];
        default: model_value[address] = value;
      endcase
    endtask

    function automatic int bus_cycles_of_last(input logic [27:0] address);
      for (int k = bus_accesses.size() - 1; k >= 0; k--)
        if (bus_accesses[k].address == address) return bus_accesses[k].done_cycle - bus_accesses[k].start_cycle;
      return -1;
    endfunction

    task automatic wait_bus_start(input int earlier);
      fork
        wait (bus_starts > earlier);
        #(20us);
      join_any
      disable fork;
    endtask

    task automatic recover();
      @(negedge ethernet_clock);
      ethernet_reset = 1'b0;
      direct_processing_reset = 1'b0;
      oscillator_reset = 1'b0;
      if (!processing_clock_enable || !monitor.bunch_alive || !monitor.pll_lock || monitor.hold) restore_bunch_domains();
      wait_running();
      wait_ready();
      ethernet_cycles(50);
      if (replies.size() > 0) begin
        check_failed("unexpected_reply", $sformatf("%0d replies left after a test", replies.size()));
        replies = {};
      end
    endtask

    // POWER-ON VALUES
    task automatic test_power_on();
      operations_t operations;
      int          statuses [$];
      logic [31:0] data [$];
      logic [27:0] first [] = '{28'h0, 28'h1, CLOCK, SOFT_RESET, RUN, SEED_THR, HT_THR, MASK_LOW, MASK_HIGH};
      foreach (first[k]) operations.push_back(read_of(first[k]));
      for (int k = 0; k < 12; k++) operations.push_back(read_of(PILEUP + 28'(k)));
      for (int k = 0; k < 12; k++) operations.push_back(read_of(CALIB + 28'(k)));
      for (int k = 0; k < 9; k++) operations.push_back(read_of(OFFSET + 28'(k)));
      operations.push_back(read_of(REALIGN));
      operations.push_back(read_of(SPY_ARM));
      for (int k = 4; k < 8; k++) operations.push_back(read_of(28'(k)));
      modelled("power-on values", operations, statuses, data);
    endtask

    // ETHERNET-DOMAIN REGISTERS
    task automatic test_local_registers();
      operations_t operations;
      expects_t    expects;
      int          statuses [$];
      logic [31:0] data [$];
      int          starts = bus_starts;
      logic [27:0] local_addresses [] = '{28'h0, 28'h1, 28'h4, 28'h5, 28'h6, 28'h7};
      foreach (counter_value[k]) counter_value[k] = 16'(random_next());
      for (int k = 4; k < 8; k++) operations.push_back(read_of(28'(k)));
      operations.push_back(read_of(28'h0));
      operations.push_back(read_of(28'h1));
      foreach (local_addresses[k]) operations.push_back(write_of(local_addresses[k], 32'hFFFF_FFFF));
      operations.push_back(read_of(28'h0));
      operations.push_back(read_of(28'h4));
      foreach (operations[k]) expects.push_back(model_step(operations[k]));
      if (plant_now("status")) expects[6] = status_only(DONE);
      if (plant == "read_data" && plant_now("read_data")) expects[4].value ^= 32'h1;
      transact("ethernet registers", operations, expects, statuses, data);
      if (bus_starts != starts)
        check_failed("bus_order", $sformatf("%0d bus accesses for ethernet-domain registers", bus_starts - starts));
    endtask

    // CLOCK REGISTER, STATUS 3 AND 4 AT ONCE
    task automatic test_clock_register();
      operations_t operations;
      expects_t    expects;
      int          statuses [$];
      logic [31:0] data [$];
      int          processing_before;
      modelled_quiet("clock register, running", '{read_of(CLOCK), read_of(SOFT_RESET)});

      // Bunch clock lost, status 4 without an access
      monitor.bunch_alive = 1'b0;
      stop_processing_clock();
      wait (bunch_present === 1'b0 && bunch_reset === 1'b1);
      ethernet_cycles(10);
      processing_before = target_start_counts[1];
      operations = '{read_of(CLOCK), read_of(SEED_THR), write_of(SPY_ARM, {24'h0, model_spy_tag + 8'd1}),
                     read_of(28'h0), write_of(REALIGN, {18'h0, 6'd2, model_realign[7:0] + 8'd1})};
      expects = '{read_value(clock_word()), status_only(NO_CLOCK), status_only(NO_CLOCK), read_value(IDENTITY),
                  status_only(NO_CLOCK)};
      transact("bunch clock lost", operations, expects, statuses, data);
      if (target_start_counts[1] != processing_before)
        check_failed("effect", "processing target accessed while its clock is absent");
      if (bus_cycles_of_last(SEED_THR) > 40)
        check_failed("time_out", $sformatf("status 4 with the clock absent after %0d cycles, not at once",
                                           bus_cycles_of_last(SEED_THR)));
      restore_bunch_domains();
      modelled_quiet("clock register after the loss", '{read_of(CLOCK), read_of(SPY_ARM), read_of(REALIGN)});

      // PLL lock lost with the bunch clock present, status 3
      monitor.pll_lock = 1'b0;
      wait (bunch_reset === 1'b1 && lock_present === 1'b0);
      ethernet_cycles(10);
      operations = '{read_of(CLOCK), read_of(SEED_THR), write_of(HT_THR, 32'd77)};
      expects = '{read_value(clock_word()), status_only(IN_RESET), status_only(IN_RESET)};
      transact("lock lost", operations, expects, statuses, data);
      restore_bunch_domains();
      modelled_quiet("after the lock loss", '{read_of(CLOCK)});
      check_core("after the lock loss", HT_THR);
    endtask

    // ADDRESSES WITHOUT A REGISTER
    task automatic test_unknown_addresses();
      logic [27:0] addresses [] = '{28'h8, 28'hF, 28'h15, 28'h1F, 28'h2C, 28'h2F, 28'h3C, 28'h3F, 28'h41, 28'h47,
                                    28'h51, 28'h5F, 28'h63, 28'hFF, 28'h124, 28'h1FF, 28'h290, 28'hFFF, 28'h11B0,
                                    28'h11FF, 28'h13B0, 28'h3FFF, 28'h7000, 28'hFFFF, 28'h14000, 28'h100011,
                                    28'h100060, 28'h100003, 28'h8000010, 28'hFFFFFFF};
      operations_t operations;
      int          writes = core.writes.size();
      int          spy = spy_arm_pulses;
      int          realign = total_realign_pulses();
      int          soft_count = monitor.soft_resets;
      set_run(1'b0);
      writes = core.writes.size();
      foreach (addresses[k]) begin
        operations.push_back(read_of(addresses[k]));
        operations.push_back(write_of(addresses[k], 32'h0000_0F7F));
      end
      modelled_quiet("addresses without a register", operations);
      ethernet_cycles(400);
      if (core.writes.size() != writes)
        check_failed("effect", $sformatf("%0d core writes for addresses without a register", core.writes.size() - writes));
      if (spy_arm_pulses != spy || total_realign_pulses() != realign || monitor.soft_resets != soft_count)
        check_failed("effect", "an action for an address without a register");
    endtask

    // RUN BIT, PARAMETERS AND TABLES
    task automatic check_core_values(input string label, input operations_t operations);
      foreach (operations[k]) begin
        automatic logic [27:0] address = operations[k].address;
        if (operations[k].opcode != WRITE || !(class_of(address) inside {PARAMETER, TABLE_ENTRY})) continue;
        if (!core.stored.exists(address[19:0]) ||
            (core.stored[address[19:0]] & field_mask(address)) !== (model_value[address] & field_mask(address)))
          check_failed("effect", $sformatf("%s: core holds %08x at %05x, expected %08x", label,
                                           core.stored.exists(address[19:0]) ? core.stored[address[19:0]] : 32'hx,
                                           address, model_value[address] & field_mask(address)));
      end
    endtask

    task automatic test_parameters();
      operations_t operations;
      operations_t readback;
      int          writes;
      set_run(1'b1);
      writes = core.writes.size();
      operations = '{write_of(SEED_THR, 32'd5), write_of(PILEUP + 28'd3, 32'd99), write_of(CALIB + 28'd7, 32'd12),
                     write_of(MASK_LOW, 32'h5), write_of(OFFSET, 32'h8000_0012), write_of(COSINE, 32'h1234),
                     write_of(RANK + 28'd17, 32'd3), write_of(SINE + 28'h1AF, 32'h3FFFF), read_of(SEED_THR),
                     read_of(RUN)};
      modelled_quiet("writes while running", operations);
      foreach (core.writes[k])
        if (k >= writes && !core.writes[k].refused)
          check_failed("effect", $sformatf("core took a write to %05x while running", core.writes[k].address));

      set_run(1'b0);
      operations = {};
      readback = {};
      for (logic [27:0] a = SEED_THR; a <= MASK_HIGH; a++) operations.push_back(write_of(a, random_next()));
      for (int k = 0; k < 12; k++) operations.push_back(write_of(PILEUP + 28'(k), random_next()));
      for (int k = 0; k < 12; k++) operations.push_back(write_of(CALIB + 28'(k), random_next()));
      for (int k = 0; k < 9; k++) operations.push_back(write_of(OFFSET + 28'(k), random_next()));
      foreach (operations[k]) readback.push_back(read_of(operations[k].address));
      modelled_quiet("parameter writes", operations);
      check_core_values("parameter writes", operations);
      modelled_quiet("parameter reads", readback);

      operations = '{write_of(COSINE, random_next()), write_of(COSINE + 28'h1AF, random_next()),
                     write_of(SINE, random_next()), write_of(SINE + 28'h1AF, random_next()),
                     write_of(RANK, random_next()), write_of(RANK + 28'h2FFF, random_next()),
                     read_of(COSINE), read_of(SINE + 28'h10), read_of(RANK + 28'h100)};
      modelled_quiet("table writes", operations);
      check_core_values("table writes", operations);

      set_run(1'b1);
      modelled_quiet("writes after the run bit is set", '{write_of(HT_THR, 32'd3), read_of(HT_THR), read_of(RUN)});
      set_run(1'b0);
      modelled_quiet("mask and run", '{read_of(MASK_LOW), read_of(MASK_HIGH), read_of(RUN)});
    endtask

    // STATUS REGISTERS AND THE SPY WINDOW
    task automatic test_status_registers();
      operations_t operations;
      int          writes = core.writes.size();
      grid_acquired = random_next() % 2 == 0;
      grid_provisional = random_next() % 2 == 0;
      grid_acquisitions = 16'(random_next());
      spy_armed = 1'b1;
      spy_frozen = 1'b0;
      spy_first_event = 12'(random_next());
      processing_cycles(10);
      operations = '{read_of(GRID), read_of(SPY_STATUS), read_of(LINK_STATUS), read_of(LINK_STATUS + 28'h23),
                     read_of(LINK_COUNTERS), read_of(LINK_COUNTERS + 28'h8F), write_of(GRID, 32'h3),
                     write_of(SPY_STATUS, 32'h1), write_of(LINK_STATUS + 28'h5, 32'h2),
                     write_of(LINK_COUNTERS + 28'h4, 32'h0), read_of(SPY), read_of(SPY + 28'h3FFF),
                     read_of(SPY + 28'h1234), write_of(SPY + 28'h10, 32'h55), read_of(SPY + 28'h4000),
                     read_of(GRID)};
      modelled_quiet("status registers", operations);
      grid_acquired = !grid_acquired;
      grid_acquisitions++;
      spy_armed = 1'b0;
      spy_frozen = 1'b1;
      processing_cycles(10);
      modelled_quiet("status registers changed", '{read_of(GRID), read_of(SPY_STATUS)});
      if (core.writes.size() != writes) check_failed("effect", "core write for a read-only register");
    endtask

    // REQUESTS OF 1, 2 AND 64 OPERATIONS
    function automatic operation_t random_operation();
      logic [27:0] readable [] = '{28'h0, 28'h1, CLOCK, SOFT_RESET, 28'h4, 28'h5, 28'h6, 28'h7, RUN, SEED_THR,
                                   HT_THR, MASK_LOW, MASK_HIGH, PILEUP + 28'd5, CALIB + 28'd11, GRID, OFFSET + 28'd2,
                                   REALIGN, SPY_ARM, SPY_STATUS, LINK_STATUS + 28'd7, SPY + 28'd9, 28'h15, COSINE};
      logic [27:0] writable [] = '{SEED_THR, HT_THR, MASK_LOW, MASK_HIGH, PILEUP, CALIB + 28'd4, OFFSET + 28'd8,
                                   RANK + 28'd5};
      case (random_range(0, 5))
        0, 1:    return read_of(readable[random_range(0, readable.size() - 1)]);
        2, 3:    return write_of(writable[random_range(0, writable.size() - 1)], random_next());
        4:       return write_of(SPY_ARM, {24'h0, model_spy_tag + 8'(random_range(0, 2))});
        default: return write_of(random_range(0, 1) ? 28'h0 : GRID, random_next());
      endcase
    endfunction

    task automatic test_request_sizes();
      operations_t operations;
      expects_t    expects;
      int          statuses [$];
      logic [31:0] data [$];
      int          spy = spy_arm_pulses;
      int          acts = 0;
      modelled_quiet("one operation", '{read_of(28'h0)});
      modelled_quiet("two operations", '{read_of(SEED_THR), write_of(HT_THR, 32'd21)});
      for (int k = 0; k < 64; k++) begin
        automatic operation_t operation = random_operation();
        automatic logic [7:0] last = model_spy_tag;
        operations.push_back(operation);
        expects.push_back(model_step(operation));
        if (operation.address == SPY_ARM && operation.opcode == WRITE && model_spy_tag != last) acts++;
      end
      fork
        transact("64 operations", operations, expects, statuses, data);
        if (plant == "reply_protocol") begin
          while (reply_state != 2) @(posedge ethernet_clock);
          @(negedge ethernet_clock);
          void'(plant_now("reply_protocol"));
          apply_fault("reply_start");
        end
      join
      expect_pulses("64 operations", spy, acts);
    endtask

    // MALFORMED REQUESTS
    task automatic test_malformed();
      operations_t operations;
      operations_t long_request;
      expects_t    none;
      int          statuses [$];
      logic [31:0] data [$];
      framing_t    framing;
      int          starts;
      int          writes;
      int          spy = spy_arm_pulses;
      set_run(1'b0);
      starts = bus_starts;
      writes = core.writes.size();
      operations = '{write_of(SEED_THR, {22'h0, model_value[SEED_THR][9:0] ^ 10'h2AA}),
                     write_of(SPY_ARM, {24'h0, model_spy_tag + 8'd1})};
      for (int k = 0; k < 65; k++) long_request.push_back(write_of(HT_THR, 32'(k)));

      framing = well_formed();
      framing.magic = 16'h5A1B;
      transact("magic 5A1B", operations, none, statuses, data, framing, 1'b0);
      framing.magic = 16'h1A5A;
      transact("magic 1A5A", operations, none, statuses, data, framing, 1'b0);
      framing = well_formed();
      transact("count 0", '{}, none, statuses, data, framing, 1'b0);
      transact("count 65", long_request, none, statuses, data, framing, 1'b0);
      framing.count = 1;
      transact("count 1, length of 2", operations, none, statuses, data, framing, 1'b0);
      framing.count = 3;
      transact("count 3, length of 2", operations, none, statuses, data, framing, 1'b0);
      framing = well_formed();
      framing.extra = 1;
      transact("one byte more", operations, none, statuses, data, framing, 1'b0);
      framing.extra = -1;
      transact("one byte less", operations, none, statuses, data, framing, 1'b0);
      framing.extra = 8;
      transact("eight bytes more", operations, none, statuses, data, framing, 1'b0);
      framing = well_formed();
      framing.count = 1;
      framing.extra = -9;
      transact("header of seven bytes", operations, none, statuses, data, framing, 1'b0);
      framing = well_formed();
      framing.zero = 16'h0100;
      transact("zero field 0100", operations, none, statuses, data, framing, 1'b0);
      framing = well_formed();
      framing.count = 64;
      transact("count 64, length of 65", long_request, none, statuses, data, framing, 1'b0);

      if (bus_starts != starts)
        check_failed("effect", $sformatf("%0d bus accesses for dropped requests", bus_starts - starts));
      if (core.writes.size() != writes) check_failed("effect", "core write from a dropped request");
      expect_pulses("malformed requests", spy, 0);
      modelled_quiet("after the malformed requests", '{read_of(SPY_ARM), read_of(MASK_LOW)});
      check_core("after the malformed requests", SEED_THR);
      check_core("after the malformed requests", HT_THR);
    endtask

    // A REQUEST WHILE ONE IS IN HAND
    task automatic test_busy();
      operations_t long_request;
      expects_t    expects;
      int          statuses [$];
      logic [31:0] data [$];
      int          delays [] = '{1, 2, 40, 700};
      set_run(1'b0);
      for (int k = 0; k < 64; k++) begin
        long_request.push_back(k % 2 == 0 ? write_of(MASK_LOW, 32'(k * 99991)) : read_of(MASK_LOW));
        expects.push_back(model_step(long_request[k]));
      end
      fork
        transact("request in hand", long_request, expects, statuses, data);
        begin
          automatic int earlier = last_byte_cycle;
          wait (last_byte_cycle != earlier);
          foreach (delays[k]) begin
            automatic int id;
            automatic octets_t bytes = request_bytes(next_sequence(), '{read_of(28'h0)}, well_formed());
            ethernet_cycles(delays[k] - (k > 0 ? delays[k-1] : 0));
            if (plant == "ready" && k == 2 && plant_now("ready")) begin
              @(negedge ethernet_clock);
              apply_fault("request_ready");
            end
            offer(bytes, '{read_of(28'h0)}, 1'b1, 1'b0, id);
            wait_outcome(id);
            if (offer_outcome[id] != 2)
              check_failed("ready", $sformatf("request %0d cycles after the last byte of the one in hand was taken",
                                              delays[k]));
          end
        end
      join
      modelled_quiet("after the busy time", '{read_of(28'h0), read_of(MASK_LOW)});
    endtask

    // ONE-SHOT TAGS
    task automatic tag_step(input string label, input logic [27:0] address, input logic [7:0] tag,
                            input logic [5:0] link);
      int          spy = spy_arm_pulses;
      int          realign = realign_pulses[link];
      logic [7:0]  spy_last = model_spy_tag;
      logic [13:0] realign_last = model_realign;
      modelled_quiet(label, '{write_of(address, {18'h0, link, tag}), read_of(address)});
      if (address == SPY_ARM) expect_pulses(label, spy, model_spy_tag != spy_last);
      else expect_pulses(label, spy, 0, int'(link), realign, model_realign != realign_last);
    endtask

    task automatic test_tags();
      logic [7:0] last;
      set_run(1'b1);
      last = model_spy_tag;
      tag_step("spy arm, 1 ahead", SPY_ARM, last + 8'd1, 6'd0);
      tag_step("spy arm, equal", SPY_ARM, last + 8'd1, 6'd0);
      tag_step("spy arm, 127 ahead", SPY_ARM, last + 8'd128, 6'd0);
      tag_step("spy arm, 128 ahead", SPY_ARM, last + 8'd0, 6'd0);
      tag_step("spy arm, 255 ahead", SPY_ARM, last + 8'd127, 6'd0);
      tag_step("spy arm, 200 ahead", SPY_ARM, last + 8'd72, 6'd0);
      tag_step("spy arm, 100 ahead", SPY_ARM, last + 8'd228, 6'd0);
      tag_step("spy arm, 28 ahead over the wrap", SPY_ARM, last + 8'd0, 6'd0);

      last = model_realign[7:0];
      tag_step("realign link 5, 1 ahead", REALIGN, last + 8'd1, 6'd5);
      tag_step("realign link 7, equal", REALIGN, last + 8'd1, 6'd7);
      tag_step("realign link 35, 1 ahead", REALIGN, last + 8'd2, 6'd35);
      tag_step("realign link 0, older", REALIGN, last + 8'd1, 6'd0);
      tag_step("realign link 0, 127 ahead", REALIGN, last + 8'd129, 6'd0);
      tag_step("realign link 18, 128 ahead", REALIGN, last + 8'd1, 6'd18);
      set_run(1'b0);

      // Two hosts on one register, and a late copy, as sequence numbers
      begin
        automatic logic [15:0] first = next_sequence();
        automatic logic [15:0] second = next_sequence();
        automatic int          spy = spy_arm_pulses;
        automatic logic [7:0]  base = model_spy_tag;
        automatic int          statuses [$];
        automatic logic [31:0] data [$];
        transact("host A, tag +1", '{write_of(SPY_ARM, {24'h0, base + 8'd1})}, '{status_only(DONE)}, statuses, data,
                 well_formed(), 1'b1, first);
        transact("host B, tag +2", '{write_of(SPY_ARM, {24'h0, base + 8'd2})}, '{status_only(DONE)}, statuses, data,
                 well_formed(), 1'b1, second);
        transact("host A repeats", '{write_of(SPY_ARM, {24'h0, base + 8'd1})}, '{status_only(OLDER_TAG)}, statuses,
                 data, well_formed(), 1'b1, first);
        transact("host B repeats", '{write_of(SPY_ARM, {24'h0, base + 8'd2})}, '{status_only(DONE)}, statuses, data,
                 well_formed(), 1'b1, second);
        model_spy_tag = base + 8'd2;
        expect_pulses("two hosts", spy, 2);
        modelled_quiet("two hosts, read", '{read_of(SPY_ARM)});
      end
    endtask

    // A ONE-SHOT WRITE REFUSED IN RESET
    task automatic test_refused_tag();
      int          spy = spy_arm_pulses;
      int          realign = realign_pulses[3];
      int          statuses [$];
      logic [31:0] data [$];
      logic [7:0]  spy_tag = model_spy_tag + 8'd1;
      logic [7:0]  realign_tag = model_realign[7:0] + 8'd1;
      operations_t refused = '{write_of(SPY_ARM, {24'h0, spy_tag}), write_of(REALIGN, {18'h0, 6'd3, realign_tag}),
                               read_of(SEED_THR)};

      monitor.hold = 1'b1;
      wait (bunch_reset === 1'b1 && processing_reset === 1'b1);
      ethernet_cycles(10);
      transact("one-shot writes in reset", refused,
               '{status_only(IN_RESET), status_only(IN_RESET), status_only(IN_RESET)}, statuses, data);
      monitor.hold = 1'b0;
      wait_running();
      expect_pulses("one-shot writes in reset", spy, 0, 3, realign, 0);
      modelled_quiet("tags after the refusal", '{read_of(SPY_ARM), read_of(REALIGN)});
      modelled_quiet("one-shot writes after the release", '{write_of(SPY_ARM, {24'h0, spy_tag}),
                                                              write_of(REALIGN, {18'h0, 6'd3, realign_tag})});
      expect_pulses("one-shot writes after the release", spy, 1, 3, realign, 1);

      // Clock stopped, status 4
      spy = spy_arm_pulses;
      spy_tag = model_spy_tag + 8'd1;
      monitor.bunch_alive = 1'b0;
      stop_processing_clock();
      wait (bunch_present === 1'b0);
      ethernet_cycles(10);
      transact("one-shot write without clock", '{write_of(SPY_ARM, {24'h0, spy_tag})}, '{status_only(NO_CLOCK)},
               statuses, data);
      restore_bunch_domains();
      modelled_quiet("tag after the refusal without clock", '{read_of(SPY_ARM), write_of(SPY_ARM, {24'h0, spy_tag}),
                                                              read_of(SPY_ARM)});
      expect_pulses("one-shot write after the clock returns", spy, 1);

      // Oscillator domain in its power-on reset
      oscillator_reset = 1'b1;
      oscillator_cycles(2);
      ethernet_cycles(10);
      transact("oscillator registers in reset", '{read_of(CLOCK), write_of(SOFT_RESET, {24'h0, model_soft_tag + 8'd1}),
                                                  read_of(28'h0)},
               '{status_only(IN_RESET), status_only(IN_RESET), read_value(IDENTITY)}, statuses, data);
      @(negedge oscillator_clock);
      oscillator_reset = 1'b0;
      model_soft_tag = 8'h00;
      wait_running();
      modelled_quiet("soft-reset tag after the oscillator reset", '{read_of(SOFT_RESET), read_of(CLOCK)});
    endtask

    // 2 US TIME-OUT
    task automatic test_time_out();
      int          statuses [$];
      logic [31:0] data [$];
      int          processing_before;
      int          cycles;
      logic [31:0] value;
      logic [27:0] stopped [] = '{SEED_THR, HT_THR, RUN};
      set_run(1'b0);
      stop_processing_clock();
      ethernet_cycles(10);
      processing_before = target_start_counts[1];
      transact("processing clock stopped",
               '{read_of(SEED_THR), write_of(HT_THR, 32'd300), read_of(28'h0), read_of(CLOCK), read_of(RUN)},
               '{status_only(NO_CLOCK), status_only(NO_CLOCK), read_value(IDENTITY), read_value(clock_word()),
                 status_only(NO_CLOCK)}, statuses, data);
      foreach (stopped[k]) begin
        cycles = bus_cycles_of_last(stopped[k]);
        if (plant == "time_out" && plant_now("time_out")) cycles = 300;
        $display("NOTE time-out after %0d Ethernet cycles", cycles);
        if (cycles < 250 || cycles > 262)
          check_failed("time_out", $sformatf("access to %05x ended after %0d cycles, the time-out is 250",
                                             stopped[k], cycles));
      end
      if (target_start_counts[1] != processing_before)
        check_failed("effect", "processing target took an access with its clock stopped");
      restore_bunch_domains();
      check_core("after the time-out", HT_THR);
      check_core("after the time-out", SEED_THR);

      // The clock stops inside an access
      for (int stop = 0; stop < 8; stop++) begin
        automatic logic [31:0] old = model_value[HT_THR];
        automatic logic [31:0] fresh = 32'(100 + stop);
        automatic int          starts = bus_starts;
        fork
          transact($sformatf("clock stops %0d cycles into an access", stop), '{write_of(HT_THR, fresh)},
                   '{either(status_only(DONE), NO_CLOCK)}, statuses, data);
          begin
            wait (bus_request[1] === 1'b1);
            processing_cycles(stop);
            processing_clock_enable = 1'b0;
          end
        join
        restore_bunch_domains();
        settle($sformatf("clock stop %0d", stop), HT_THR, old, fresh, value);
        if (statuses.size() > 0 && statuses[0] == DONE && value !== fresh)
          check_failed("effect", $sformatf("clock stop %0d: status 0 but ht_thr reads %0d", stop, value));
      end
    endtask

    // ETHERNET RESET IN AN ACCESS
    task automatic test_ethernet_reset_access();
      int          statuses [$];
      logic [31:0] data [$];
      set_run(1'b0);
      set_parameter(SEED_THR, 32'h155);
      set_parameter(MASK_LOW, 32'h0F0F_0F0F);
      modelled_quiet("realign tag for the late-acknowledge runs", '{write_of(REALIGN, {18'h0, 6'd33,
                                                                          model_realign[7:0] + 8'd1})});
      for (int point = 0; point < 48; point += 2) begin
        automatic logic [7:0]  tag = model_spy_tag + 8'd1;
        automatic logic [31:0] value = 32'(point + 7);
        automatic operations_t request = '{write_of(SPY_ARM, {24'h0, tag}), write_of(SEED_THR, value)};
        automatic logic [15:0] number = next_sequence();
        automatic int          spy = spy_arm_pulses;
        automatic int          starts = bus_starts;
        automatic int          id;
        offer(request_bytes(number, request, well_formed()), request, 1'b1, 1'b0, id);
        wait_bus_start(starts);
        ethernet_cycles(point);
        ethernet_reset_pulse(2);
        wait_ready();
        ethernet_cycles(300);
        replies = {};
        transact($sformatf("repeat after an Ethernet reset at %0d", point), request,
                 '{status_only(DONE), status_only(DONE)}, statuses, data, well_formed(), 1'b1, number);
        model_spy_tag = tag;
        model_value[SEED_THR] = value;
        expect_pulses($sformatf("Ethernet reset at %0d", point), spy, 1);
        modelled_quiet("after the repeat", '{read_of(SPY_ARM)});
        processing_cycles(4);
        check_core("after the repeat", SEED_THR);
        set_parameter(SEED_THR, 32'h155);
      end

      // A late acknowledge of the aborted read must not answer the next one.
      for (int point = 0; point < 40; point++) begin
        automatic operations_t request = '{read_of(REALIGN)};
        automatic int          starts = bus_starts;
        automatic int          id;
        offer(request_bytes(next_sequence(), request, well_formed()), request, 1'b1, 1'b0, id);
        wait_bus_start(starts);
        ethernet_cycles(point);
        ethernet_reset_pulse(1);
        modelled_quiet($sformatf("read after an Ethernet reset at %0d", point),
                       '{read_of(SPY_ARM), read_of(MASK_LOW)});
      end
    endtask

    // PROCESSING RESET IN AN ACCESS
    task automatic check_slave_writes(input string label, input int mark, input logic [7:0] tag,
                                      input logic [31:0] value);
      target_access_t seen [$];
      int             tag_writes = 0;
      int             value_writes = 0;
      starts_since(1, mark, seen);
      foreach (seen[k]) begin
        if (seen[k].write && seen[k].address == SPY_ARM && seen[k].data == {24'h0, tag}) tag_writes++;
        else if (seen[k].write && seen[k].address == SEED_THR && seen[k].data == value) value_writes++;
        else if (seen[k].write)
          check_failed("target_access", $sformatf("%s: slave writes %05x = %08x", label, seen[k].address, seen[k].data));
      end
      if (tag_writes > 2 || value_writes > 2)
        check_failed("target_access", $sformatf("%s: %0d spy_arm and %0d seed_thr writes at the slave", label,
                                                tag_writes, value_writes));
    endtask

    task automatic test_processing_reset_access();
      int          statuses [$];
      logic [31:0] data [$];
      logic [31:0] value;
      set_run(1'b0);
      for (int through_monitor = 0; through_monitor < 2; through_monitor++)
        for (int point = 0; point < 40; point += through_monitor ? 4 : 1) begin
          automatic logic [7:0]  old_tag = model_spy_tag;
          automatic logic [7:0]  tag = model_spy_tag + 8'd1;
          automatic logic [31:0] old = model_value[SEED_THR];
          automatic logic [31:0] fresh = old == 32'd3 ? 32'd4 : 32'd3;
          automatic int          spy = spy_arm_pulses;
          automatic int          starts = bus_starts;
          automatic int          mark = target_start_counts[1];
          automatic string       label = $sformatf("%s reset %0d cycles into an access",
                                                   through_monitor ? "bunch-domain" : "one-cycle processing", point);
          automatic expect_t     disturbed = either(either(status_only(DONE), IN_RESET), NO_CLOCK);
          fork
            transact(label, '{write_of(SPY_ARM, {24'h0, tag}), write_of(SEED_THR, fresh)}, '{disturbed, disturbed},
                     statuses, data);
            begin
              wait_bus_start(starts);
              ethernet_cycles(point);
              if (through_monitor) begin
                monitor.hold = 1'b1;
                oscillator_cycles(2);
                monitor.hold = 1'b0;
              end else begin
                @(negedge processing_clock);
                direct_processing_reset = 1'b1;
                @(negedge processing_clock);
                direct_processing_reset = 1'b0;
              end
            end
          join
          wait_running();
          check_slave_writes(label, mark, tag, fresh);
          processing_cycles(8);
          if (spy_arm_pulses - spy > 1)
            check_failed("pulses", $sformatf("%s: %0d spy_arm pulses", label, spy_arm_pulses - spy));
          settle(label, SPY_ARM, {24'h0, old_tag}, {24'h0, tag}, value);
          if (statuses.size() == 2 && statuses[0] == DONE && value[7:0] !== tag)
            check_failed("effect", $sformatf("%s: spy arm reported done, tag reads %02x", label, value[7:0]));
          if (value[7:0] == old_tag && spy_arm_pulses != spy)
            check_failed("pulses", $sformatf("%s: spy_arm pulse without the tag taken", label));
          settle(label, SEED_THR, old, fresh, value);
          if (statuses.size() == 2 && statuses[1] == DONE && value !== fresh)
            check_failed("effect", $sformatf("%s: seed_thr reported done, reads %0d", label, value));
        end
    endtask

    // THE FIRST CYCLE AFTER EACH RESET
    task automatic test_first_cycle();
      int          statuses [$];
      logic [31:0] data [$];
      logic [31:0] value;
      int          done_count = 0;
      set_run(1'b0);

      // Processing reset released while the request waits at the slave
      for (int release_at = 0; release_at < 10; release_at++) begin
        automatic logic [31:0] fresh = 32'(200 + release_at);
        automatic int          writes = core.writes.size();
        @(negedge processing_clock);
        direct_processing_reset = 1'b1;
        fork
          transact($sformatf("processing reset released %0d cycles into an access", release_at),
                   '{write_of(HT_THR, fresh)}, '{status_only(DONE)}, statuses, data);
          begin
            wait (bus_request[1] === 1'b1);
            processing_cycles(release_at);
            @(negedge processing_clock);
            direct_processing_reset = 1'b0;
          end
        join
        model_value[HT_THR] = fresh;
        processing_cycles(4);
        check_core("write after the release", HT_THR);
        if (core.writes.size() - writes != 1)
          check_failed("effect", $sformatf("release at %0d: %0d core writes for one write", release_at,
                                           core.writes.size() - writes));
      end

      // Bunch-domain reset: a request sent as it ends
      for (int delay = 0; delay < 24; delay += 2) begin
        automatic logic [31:0] old = model_value[HT_THR];
        automatic logic [31:0] fresh = 32'(300 + delay);
        monitor.hold = 1'b1;
        wait (bunch_reset === 1'b1);
        oscillator_cycles(2);
        monitor.hold = 1'b0;
        wait (bunch_running === 1'b1);
        ethernet_cycles(delay);
        transact($sformatf("access %0d cycles after the bunch-domain release", delay), '{write_of(HT_THR, fresh)},
                 '{either(status_only(DONE), IN_RESET)}, statuses, data);
        wait_running();
        settle("bunch-domain release", HT_THR, old, fresh, value);
        if (statuses.size() > 0) begin
          if (statuses[0] == DONE) done_count++;
          if ((statuses[0] == DONE) != (value == fresh))
            check_failed("effect", $sformatf("release %0d: status %0d, ht_thr %0d", delay, statuses[0], value));
        end
      end
      $display("NOTE %0d of 12 accesses right after a bunch-domain release were done, the others got status 3",
               done_count);

      // Ethernet reset: the request is there in the first cycle after it ends
      for (int round = 0; round < 3; round++) begin
        @(negedge ethernet_clock);
        ethernet_reset = 1'b1;
        ethernet_cycles(4 + round);
        fork
          transact("request in the first cycle after an Ethernet reset", '{read_of(28'h0), read_of(SPY_ARM)},
                   '{read_value(IDENTITY), read_value({24'h0, model_spy_tag})}, statuses, data,
                   well_formed(), 1'b1, 16'h0, 1'b1);
          begin
            @(negedge ethernet_clock);
            ethernet_reset = 1'b0;
            if (request_ready !== 1'b1) $display("NOTE request_ready is %b in the first cycle after an Ethernet reset",
                                                 request_ready);
          end
        join
      end

      // Oscillator reset: a request sent as it ends
      for (int delay = 0; delay < 12; delay += 3) begin
        oscillator_reset = 1'b1;
        oscillator_cycles(3);
        @(negedge oscillator_clock);
        oscillator_reset = 1'b0;
        model_soft_tag = 8'h00;
        ethernet_cycles(delay);
        transact($sformatf("soft-reset tag read %0d cycles after the oscillator reset", delay), '{read_of(SOFT_RESET)},
                 '{either(read_value(32'h0), IN_RESET)}, statuses, data);
        wait_running();
      end
    endtask

    // WRITES AT LEAST TWO TARGET CYCLES APART
    task automatic test_write_spacing();
      operations_t operations;
      set_run(1'b0);
      for (int k = 0; k < 64; k++)
        operations.push_back(write_of(k % 3 == 0 ? SEED_THR : k % 3 == 1 ? PILEUP + 28'(k % 12) : COSINE + 28'(k),
                                      random_next()));
      fork
        modelled_quiet("64 writes", operations);
        if (plant == "write_spacing") begin
          while (host_write_enable !== 1'b1) @(posedge processing_clock);
          @(negedge processing_clock);
          void'(plant_now("write_spacing"));
          apply_fault("host_write_enable");
        end
      join
      check_core_values("64 writes", operations);
      operations = {};
      for (int k = 0; k < 32; k++) begin
        operations.push_back(write_of(SPY_ARM, {24'h0, model_spy_tag}));
        operations.push_back(write_of(SOFT_RESET, {24'h0, model_soft_tag}));
      end
      modelled_quiet("64 equal tags", operations);
    endtask

    // SOFT RESET
    task automatic test_soft_reset();
      int          statuses [$];
      logic [31:0] data [$];
      int          soft_count = monitor.soft_resets;
      int          sents = reply_sents;
      logic [7:0]  tag = model_soft_tag + 8'd1;
      realtime     reply_time;
      operations_t kept;
      logic [27:0] kept_addresses [] = '{RUN, MASK_LOW, MASK_HIGH, REALIGN, SPY_ARM, SOFT_RESET, GRID};
      set_run(1'b0);
      fork
        modelled_quiet("soft reset", '{read_of(MASK_LOW), write_of(SOFT_RESET, {24'h0, tag})});
        begin
          // A request arriving between the reply and the reset is dropped.
          automatic int earlier = replies_received;
          automatic int id;
          wait (replies_received > earlier);
          if (plant == "soft_reset_order") begin
            void'(plant_now("soft_reset_order"));
            @(negedge ethernet_clock);
            apply_fault("reply_sent");
          end
          offer(request_bytes(next_sequence(), '{read_of(28'h0)}, well_formed()), '{read_of(28'h0)}, 1'b1, 1'b0, id);
          wait_outcome(id);
          if (offer_outcome[id] != 2 && bunch_reset !== 1'b1)
            check_failed("ready", "request taken between the soft-reset reply and the reset");
        end
      join
      wait (soft_reset_active === 1'b1);
      if (monitor.soft_resets != soft_count + 1)
        check_failed("effect", $sformatf("%0d soft resets for one new tag", monitor.soft_resets - soft_count));
      else if (reply_done_times.size() > 0 && monitor.soft_reset_times[$] < reply_done_times[$])
        check_failed("soft_reset_order", "the soft reset acted before the reply's reply_done");
      if (reply_sents != sents + 1)
        check_failed("soft_reset_order", $sformatf("%0d reply_sent pulses for one soft reset", reply_sents - sents));
      transact("request while the soft reset holds the bunch domains",
               '{read_of(MASK_LOW), read_of(28'h0), read_of(SOFT_RESET), write_of(SPY_ARM, {24'h0, model_spy_tag + 8'd1})},
               '{status_only(IN_RESET), read_value(IDENTITY), read_value({24'h0, tag}), status_only(IN_RESET)},
               statuses, data);
      wait_running();

      // Every kept register keeps its value.
      foreach (kept_addresses[k]) kept.push_back(read_of(kept_addresses[k]));
      modelled_quiet("registers after the soft reset", kept);

      soft_count = monitor.soft_resets;
      sents = reply_sents;
      modelled_quiet("soft reset, equal tag", '{write_of(SOFT_RESET, {24'h0, tag})});
      modelled_quiet("soft reset, older tag", '{write_of(SOFT_RESET, {24'h0, tag + 8'd200})});
      modelled_quiet("soft reset, 128 ahead", '{write_of(SOFT_RESET, {24'h0, tag + 8'd128})});
      ethernet_cycles(500);
      if (monitor.soft_resets != soft_count || reply_sents != sents)
        check_failed("effect", "soft reset or reply_sent after an equal or older tag");
    endtask

    task automatic test_soft_reset_then_spy_arm();
      int          statuses [$];
      logic [31:0] data [$];
      int          spy = spy_arm_pulses;
      int          mark;
      int          writes;
      int          soft_count = monitor.soft_resets;
      logic [7:0]  tag = model_soft_tag + 8'd1;
      logic [7:0]  spy_tag = model_spy_tag + 8'd1;
      set_run(1'b0);
      mark = target_start_counts[1];
      writes = core.writes.size();
      transact("soft reset, then processing operations",
               '{write_of(SOFT_RESET, {24'h0, tag}), write_of(SPY_ARM, {24'h0, spy_tag}), read_of(28'h0),
                 read_of(CLOCK), read_of(SEED_THR), write_of(SEED_THR, 32'd9), read_of(28'h5)},
               '{status_only(DONE), status_only(IN_RESET), read_value(IDENTITY), read_value(clock_word()),
                 status_only(IN_RESET), status_only(IN_RESET), read_value(counter_word(28'h5))},
               statuses, data);
      model_soft_tag = tag;
      if (target_start_counts[1] != mark)
        check_failed("effect", $sformatf("%0d processing accesses after a newly taken soft-reset tag",
                                         target_start_counts[1] - mark));
      if (core.writes.size() != writes) check_failed("effect", "core write after a newly taken soft-reset tag");
      wait (soft_reset_active === 1'b1);
      wait_running();
      if (monitor.soft_resets != soft_count + 1)
        check_failed("effect", $sformatf("%0d soft resets for one new tag", monitor.soft_resets - soft_count));
      expect_pulses("spy arm after a soft reset in one request", spy, 0);
      modelled_quiet("spy arm after the reset", '{read_of(SPY_ARM), write_of(SPY_ARM, {24'h0, spy_tag}),
                                                  read_of(SPY_ARM)});
      check_core("after the soft reset", SEED_THR);
      expect_pulses("spy arm repeated", spy, 1);
    endtask

    // ETHERNET RESET WITH A SOFT RESET IN HAND
    task automatic soft_reset_cut(input string label, input int phase, input int point);
      logic [7:0]  old = model_soft_tag;
      logic [7:0]  tag = model_soft_tag + 8'd1;
      logic [15:0] number = next_sequence();
      operations_t request = '{read_of(MASK_LOW), write_of(SOFT_RESET, {24'h0, tag})};
      int          soft_count = monitor.soft_resets;
      int          starts = bus_starts;
      int          earlier = replies_received;
      int          id;
      int          statuses [$];
      logic [31:0] data [$];
      logic [31:0] value;
      offer(request_bytes(number, request, well_formed()), request, 1'b1, 1'b0, id);
      if (phase == 0) begin
        wait_bus_start(starts + 1);
        ethernet_cycles(point);
      end else begin
        wait (reply_state != 0);
        ethernet_cycles(point);
      end
      if (replies_received != earlier) begin
        $display("NOTE %s: reply finished before the reset point, case skipped", label);
        replies = {};
        wait (soft_reset_active === 1'b1);
        model_soft_tag = tag;
        wait_running();
        return;
      end
      ethernet_reset_pulse(3);
      #(3us);

      // A reply that left before the reset is legal, and the soft reset then
      // follows it as usual.
      while (replies.size() > 0) begin
        if (replies[0].done_at > reset_time)
          check_failed("unexpected_reply", $sformatf("%s: reply of a request cut by the Ethernet reset", label));
        else $display("NOTE %s: reply left just before the reset", label);
        void'(replies.pop_front());
      end
      wait_running();
      settle(label, SOFT_RESET, {24'h0, old}, {24'h0, tag}, value);
      if (value[7:0] == tag && monitor.soft_resets != soft_count + 1)
        check_failed("effect", $sformatf("%s: tag taken, %0d soft resets 3 us after the Ethernet reset", label,
                                         monitor.soft_resets - soft_count));
      if (value[7:0] == old && monitor.soft_resets != soft_count)
        check_failed("effect", $sformatf("%s: tag not taken, yet %0d soft resets", label, monitor.soft_resets - soft_count));
      model_soft_tag = value[7:0];
      transact({label, ", repeated"}, request, '{model_step(request[0]), model_step(request[1])}, statuses, data,
               well_formed(), 1'b1, number);
      ethernet_cycles(300);
      wait_running();
      if (monitor.soft_resets != soft_count + 1)
        check_failed("effect", $sformatf("%s: %0d soft resets for one tag over the request and its repeat", label,
                                         monitor.soft_resets - soft_count));
    endtask

    task automatic test_ethernet_reset_soft_reset();
      int reply_points [] = '{0, 10, 40, 60};
      for (int point = 0; point < 40; point += 2)
        soft_reset_cut($sformatf("Ethernet reset %0d cycles into the soft-reset write", point), 0, point);
      foreach (reply_points[k])
        soft_reset_cut($sformatf("Ethernet reset %0d cycles into the reply", reply_points[k]), 1, reply_points[k]);
    endtask

    // A BUNCH CLOCK LOSS DURING A ONE-SHOT WRITE
    task automatic test_clock_loss_one_shot();
      int          statuses [$];
      logic [31:0] data [$];
      logic [31:0] value;
      for (int stop = 0; stop < 10; stop++) begin
        automatic logic [7:0] old = model_spy_tag;
        automatic logic [7:0] tag = model_spy_tag + 8'd1;
        automatic int         spy = spy_arm_pulses;
        automatic int         first = -1;
        fork
          transact($sformatf("bunch clock lost %0d cycles into a spy arm", stop), '{write_of(SPY_ARM, {24'h0, tag})},
                   '{either(either(status_only(DONE), IN_RESET), NO_CLOCK)}, statuses, data);
          begin
            wait (bus_request[1] === 1'b1);
            processing_cycles(stop);
            processing_clock_enable = 1'b0;
            monitor.bunch_alive = 1'b0;
          end
        join
        if (statuses.size() > 0) first = statuses[0];
        restore_bunch_domains();
        if (first == DONE) begin
          settle("spy arm before the repeat", SPY_ARM, {24'h0, tag}, {24'h0, tag}, value);
        end else begin
          settle("spy arm before the repeat", SPY_ARM, {24'h0, old}, {24'h0, tag}, value);
        end
        modelled_quiet("spy arm repeated after the loss", '{write_of(SPY_ARM, {24'h0, tag}), read_of(SPY_ARM)});
        processing_cycles(8);
        if (spy_arm_pulses - spy > 1)
          check_failed("pulses", $sformatf("clock loss %0d: armed %0d times", stop, spy_arm_pulses - spy));
        if (plant == "pulses" && plant_now("pulses")) begin
          @(negedge processing_clock);
          apply_fault("spy_arm_pulse");
        end
      end
    endtask

    // PLANTS ON THE BUS
    task automatic plant_bus();
      int starts = bus_starts;
      fork
        modelled_quiet("planted bus fault", '{read_of(MASK_LOW), read_of(SPY_ARM)});
        begin
          wait_bus_start(starts);
          @(negedge ethernet_clock);
          if (plant == "bus_protocol" && plant_now("bus_protocol")) begin
            apply_fault("bus_address");
          end
          if (plant == "quiet" && plant_now("quiet")) begin
            wait (bus_request[1] === 1'b1);
            wait (bus_request[1] === 1'b0);
            ethernet_cycles(3);
            @(negedge ethernet_clock);
            apply_fault("bus_request");
          end
          if (plant == "target_done" && plant_now("target_done")) begin
            wait (access_valid[1] === 1'b1);
            apply_fault("access_done");
          end
          if (plant == "target_access" && plant_now("target_access")) begin
            wait (access_valid[1] === 1'b1);
            @(negedge processing_clock);
            @(negedge processing_clock);
            apply_fault("access_valid");
          end
          if (plant == "bus_order" && plant_now("bus_order")) begin
            @(negedge ethernet_clock);
            apply_fault("bus_start");
          end
          if (plant == "effect" && plant_now("effect")) model_value[HT_THR] ^= 32'h1;
        end
      join
      check_core("after the planted bus fault", HT_THR);
    endtask

    // SEQUENCE OF TESTS
    task automatic run_tests();
      string names [] = '{"power_on", "local_registers", "clock_register", "unknown_addresses", "parameters",
                          "status_registers", "request_sizes", "malformed", "busy", "tags", "refused_tag", "time_out",
                          "ethernet_reset_access", "processing_reset_access", "first_cycle", "write_spacing",
                          "soft_reset", "soft_reset_then_spy_arm", "ethernet_reset_soft_reset", "clock_loss_one_shot",
                          "planted_bus"};
      foreach (names[k]) begin
        automatic int earlier = total_errors();
        if (only != "" && only != names[k]) continue;
        if (names[k] == "planted_bus" && plant == "") continue;
        $display("NOTE test %s from %.1f us", names[k], $realtime / 1000.0);
        case (names[k])
          "power_on":                  test_power_on();
          "local_registers":           test_local_registers();
          "clock_register":            test_clock_register();
          "unknown_addresses":         test_unknown_addresses();
          "parameters":                test_parameters();
          "status_registers":          test_status_registers();
          "request_sizes":             test_request_sizes();
          "malformed":                 test_malformed();
          "busy":                      test_busy();
          "tags":                      test_tags();
          "refused_tag":               test_refused_tag();
          "time_out":                  test_time_out();
          "ethernet_reset_access":     test_ethernet_reset_access();
          "processing_reset_access":   test_processing_reset_access();
          "first_cycle":               test_first_cycle();
          "write_spacing":             test_write_spacing();
          "soft_reset":                test_soft_reset();
          "soft_reset_then_spy_arm":   test_soft_reset_then_spy_arm();
          "ethernet_reset_soft_reset": test_ethernet_reset_soft_reset();
          "clock_loss_one_shot":       test_clock_loss_one_shot();
          "planted_bus":               plant_bus();
          default: ;
        endcase
        recover();
        $display("TEST %s %s, %0d errors", names[k], total_errors() == earlier ? "passed" : "failed",
                 total_errors() - earlier);
      end
    endtask
