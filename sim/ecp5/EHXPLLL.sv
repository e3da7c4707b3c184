// Behavioural model of the ECP5 EHXPLLL for simulation only.
`timescale 1ns/1ps

/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    parameter real SIM_LOCK_DELAY_NS = 10000.0,     // plusarg EHXPLLL_LOCK_NS overrides
    parameter real SIM_FREQ_TOLERANCE = 0.01,       // period step that drops lock
    parameter integer SIM_STABLE_EDGES = 16         // good reference periods before the lock timer starts
) (
    input CLKI,
    input CLKFB,
    input PHASESEL1,
    input PHASESEL0,
    input PHASEDIR,
    input PHASESTEP,
    input PHASELOADREG,
    input STDBY,
    input PLLWAKESYNC,
    input RST,
    input ENCLKOP,
    input ENCLKOS,
    input ENCLKOS2,
    input ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    // FEEDBACK
    // The loop aligns the fed-back output to the PFD reference, so every output
    // is placed relative to that one. Phases are counted in eighths of a VCO
    // period from CPHASE - DIV and FPHASE. Diamond writes CPHASE = DIV - 1 for
    // zero degrees and LiteX writes DIV, which give the same relative phases,
    // but ecppll writes 0 for every output, which shifts an output by the
    // difference of the dividers.
    localparam integer FEEDBACK_INDEX =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;
    localparam integer FEEDBACK_DIV =
        FEEDBACK_INDEX == 1 ? CLKOS_DIV : FEEDBACK_INDEX == 2 ? CLKOS2_DIV :
        FEEDBACK_INDEX == 3 ? CLKOS3_DIV : CLKOP_DIV;
    localparam integer FEEDBACK_PHASE =
        FEEDBACK_INDEX == 1 ? 8 * (CLKOS_CPHASE - CLKOS_DIV) + CLKOS_FPHASE :
        FEEDBACK_INDEX == 2 ? 8 * (CLKOS2_CPHASE - CLKOS2_DIV) + CLKOS2_FPHASE :
        FEEDBACK_INDEX == 3 ? 8 * (CLKOS3_CPHASE - CLKOS3_DIV) + CLKOS3_FPHASE :
        8 * (CLKOP_CPHASE - CLKOP_DIV) + CLKOP_FPHASE;
    localparam integer VCO_PER_PFD = CLKFB_DIV * FEEDBACK_DIV;
    localparam integer TICKS_PER_PFD = 8 * VCO_PER_PFD;

    // OPTIONS
    // Plusargs: EHXPLLL_LOCK_NS sets the lock delay, EHXPLLL_PHASE_NS fixes
    // the phase of all outputs against CLKI after every lock, and otherwise
    // a new phase is drawn at each lock from ECP5_SEED (default 1) and the
    // instance path. EHXPLLL_CLKOS_SKEW_NS delays CLKOS alone, as a longer
    // clock tree behind it would. RST and STDBY act only with PLLRST_ENA and STDBY_ENABLE
    // set to "ENABLED", as on the device.
    real lock_delay_ns;
    real fixed_phase_ns;
    bit phase_is_fixed = 1'b0;
    real clkos_skew_ns = 0.0;
    int unsigned random_state;

    initial begin : options
        string path;
        int unsigned seed;

        lock_delay_ns = SIM_LOCK_DELAY_NS;
        if ($value$plusargs("EHXPLLL_LOCK_NS=%f", lock_delay_ns))
            $display("%m: lock delay %0.1f ns", lock_delay_ns);
        if ($value$plusargs("EHXPLLL_PHASE_NS=%f", fixed_phase_ns))
            phase_is_fixed = 1'b1;
        if ($value$plusargs("EHXPLLL_CLKOS_SKEW_NS=%f", clkos_skew_ns))
            $display("%m: CLKOS delayed by %0.3f ns", clkos_skew_ns);

        seed = 1;
        void'($value$plusargs("ECP5_SEED=%d", seed));
        path = $sformatf("%m");
        random_state = seed;
        for (int index = 0; index < path.len(); index++)
            random_state = random_state * 31 + path[index];
        if (random_state == 0)
            random_state = 1;

        if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP" && FEEDBACK_INDEX == 0)
            $error("%m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
        if (OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB" ||
            OUTDIVIDER_MUXC != "DIVC" || OUTDIVIDER_MUXD != "DIVD")
            $error("%m: only the default output divider muxes are modelled");
    end

    // REFERENCE MONITOR
    wire power_down = (PLLRST_ENA == "ENABLED" && RST === 1'b1) ||
                      (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

    real last_edge_ns = -1.0;
    real reference_period_ns = 0.0;
    integer stable_edges = 0;
    integer pfd_divider = 0;
    real pfd_edge_ns = -1.0;
    real pfd_period_ns = 0.0;

    bit locked = 1'b0;
    integer lock_epoch = 0;
    integer aligned_epoch = 0;
    real anchor_ns = 0.0;
    longint anchor_tick = 0;
    real tick_ns = 1.0;
    real phase_offset_ns = 0.0;

    always @(posedge CLKI) begin : reference_monitor
        real now_ns;
        real period_ns;

        now_ns = $realtime;
        if (last_edge_ns >= 0.0) begin
            period_ns = now_ns - last_edge_ns;
            if (reference_period_ns > 0.0 &&
                period_ns <= reference_period_ns * (1.0 + SIM_FREQ_TOLERANCE) &&
                period_ns >= reference_period_ns * (1.0 - SIM_FREQ_TOLERANCE)) begin
                if (stable_edges < SIM_STABLE_EDGES)
                    stable_edges = stable_edges + 1;
            end else
                stable_edges = 0;
            reference_period_ns = period_ns;
        end
        last_edge_ns = now_ns;
        if (power_down)
            stable_edges = 0;

        // Phase detector edge
        pfd_divider = (pfd_divider + 1) % CLKI_DIV;
        if (pfd_divider == 0) begin
            if (pfd_edge_ns >= 0.0)
                pfd_period_ns = now_ns - pfd_edge_ns;
            pfd_edge_ns = now_ns;
            if (locked && pfd_period_ns > 0.0) begin
                if (aligned_epoch != lock_epoch) begin
                    anchor_tick = 0;
                    aligned_epoch = lock_epoch;
                end else
                    anchor_tick = anchor_tick + TICKS_PER_PFD;
                anchor_ns = now_ns;
                tick_ns = pfd_period_ns / TICKS_PER_PFD;
            end
        end
    end

    // LOCK CONTROL
    // Polled once per reference period, so loss of the reference is seen
    // within three periods and a period step at the next poll.
    initial begin : lock_control
        real now_ns;
        real lock_at_ns;
        real vco_mhz;
        bit lost;
        bit usable;
        bit waiting;

        waiting = 1'b0;
        lock_at_ns = 0.0;
        forever begin
            if (reference_period_ns > 1.0 && reference_period_ns < 100.0)
                #(reference_period_ns);
            else
                #10.0;

            now_ns = $realtime;
            if (last_edge_ns < 0.0)
                lost = 1'b1;
            else if (reference_period_ns > 0.0)
                lost = (now_ns - last_edge_ns) > 2.5 * reference_period_ns;
            else
                lost = (now_ns - last_edge_ns) > 100.0;
            usable = !power_down && !lost && stable_edges >= SIM_STABLE_EDGES;

            if (locked && !usable) begin
                locked = 1'b0;
                waiting = 1'b0;
            end else if (!locked && usable) begin
                if (!waiting) begin
                    waiting = 1'b1;
                    lock_at_ns = now_ns + lock_delay_ns;
                end else if (now_ns >= lock_at_ns) begin
                    waiting = 1'b0;

                    // New output phase for every lock
                    if (phase_is_fixed)
                        phase_offset_ns = fixed_phase_ns;
                    else begin
                        random_state = random_state ^ (random_state << 13);
                        random_state = random_state ^ (random_state >> 17);
                        random_state = random_state ^ (random_state << 5);
                        phase_offset_ns = real'(random_state) / 4294967296.0 *
                                          reference_period_ns * CLKI_DIV;
                    end

                    vco_mhz = 1000.0 * VCO_PER_PFD / (reference_period_ns * CLKI_DIV);
                    if (vco_mhz < 400.0 || vco_mhz > 800.0)
                        $display("%m: warning: VCO at %0.1f MHz is outside 400 to 800 MHz", vco_mhz);

                    lock_epoch = lock_epoch + 1;
                    locked = 1'b1;
                end
            end else if (!usable)
                waiting = 1'b0;
        end
    end

    assign LOCK = locked && aligned_epoch == lock_epoch;
    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;

    // OUTPUT DIVIDERS
    // Edge n of an output lies at tick n * 4 * DIV + shift, with ticks counted
    // from the last phase detector edge. Every output is computed from the same
    // integer tick count, so the outputs keep an exact mutual relation.
    logic [3:0] clocks;

    for (genvar index = 0; index < 4; index++) begin : divider
        localparam integer DIVIDER =
            index == 1 ? CLKOS_DIV : index == 2 ? CLKOS2_DIV : index == 3 ? CLKOS3_DIV : CLKOP_DIV;
        localparam integer PHASE =
            index == 1 ? 8 * (CLKOS_CPHASE - CLKOS_DIV) + CLKOS_FPHASE :
            index == 2 ? 8 * (CLKOS2_CPHASE - CLKOS2_DIV) + CLKOS2_FPHASE :
            index == 3 ? 8 * (CLKOS3_CPHASE - CLKOS3_DIV) + CLKOS3_FPHASE :
            8 * (CLKOP_CPHASE - CLKOP_DIV) + CLKOP_FPHASE;
        localparam bit ENABLED =
            index == 1 ? CLKOS_ENABLE == "ENABLED" : index == 2 ? CLKOS2_ENABLE == "ENABLED" :
            index == 3 ? CLKOS3_ENABLE == "ENABLED" : CLKOP_ENABLE == "ENABLED";
        localparam longint HALF_TICKS = 4 * DIVIDER;
        localparam longint SHIFT = PHASE - FEEDBACK_PHASE;

        logic clock;
        assign clocks[index] = clock;

        function automatic real skew_ns();
            return index == 1 ? clkos_skew_ns : 0.0;
        endfunction

        if (ENABLED) begin : running
            initial begin : edges
                longint edge_index;
                integer epoch;
                real ticks_now;
                real target_ns;

                forever begin
                    clock = 1'b0;
                    wait (LOCK);
                    epoch = lock_epoch;

                    // First rising edge after now
                    ticks_now = ($realtime - anchor_ns - phase_offset_ns - skew_ns()) / tick_ns + real'(anchor_tick);
                    edge_index = longint'($floor((ticks_now - real'(SHIFT)) / real'(HALF_TICKS))) + 1;
                    if (edge_index % 2 != 0)
                        edge_index = edge_index + 1;

                    while (LOCK && lock_epoch == epoch) begin
                        target_ns = anchor_ns + phase_offset_ns + skew_ns() +
                                    real'(edge_index * HALF_TICKS + SHIFT - anchor_tick) * tick_ns;
                        if (target_ns > $realtime)
                            #(target_ns - $realtime);
                        if (!(LOCK && lock_epoch == epoch))
                            break;
                        clock = (edge_index % 2 == 0);
                        edge_index = edge_index + 1;
                    end
                end
            end
        end else begin : disabled
            initial clock = 1'b0;
        end
    end

    assign CLKOP = clocks[0];
    assign CLKOS = clocks[1];
    assign CLKOS2 = clocks[2];
    assign CLKOS3 = clocks[3];
    assign CLKINTFB = clocks[FEEDBACK_INDEX];

endmodule
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
