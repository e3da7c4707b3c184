// Per-link toggles of the events in which a good link disagreed with the majority event number.
module disagreement_counters import salado_pkg::*; (
  input  logic clock,
  input  logic reset,
  input  logic event_start,
  input  logic [COLUMNS-1:0] link_disagreement,                // tower store, s = 7
  output logic [COLUMNS-1:0] disagreement_toggle               // one change per event, for the Ethernet domain
);

  // SCHEDULE
  logic [FLAGS_READY:1] step;                                  // step[k] is high in cycle s = k

  // Kept, because the other units' schedule registers are identical and synthesis
  // would merge them into one register whose loads span the die.
  (* keep *) always_ff @(posedge clock)
    if (reset) step <= '0;
    else step <= {step[FLAGS_READY-1:1], event_start};

  // TOGGLES
  // The Ethernet domain counts the changes, so the toggles have no reset. A
  // cleared toggle would count as an event.
  /* verilator lint_off PROCASSINIT */
  logic [COLUMNS-1:0] toggle = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock)
    if (step[FLAGS_READY] && !reset) toggle <= toggle ^ link_disagreement;

  assign disagreement_toggle = toggle;

endmodule
