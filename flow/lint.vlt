`verilator_config
// Unused outputs of vendor primitives are left open. The bridge's CLK1 must stay
// open, because a tied input cannot be routed on the dedicated edge clock wires.
lint_off -rule PINCONNECTEMPTY -file "*rtl/io/*"
// A unit linted alone uses only part of the package.
lint_off -rule UNUSEDPARAM -file "*rtl/core/salado_pkg.sv"
