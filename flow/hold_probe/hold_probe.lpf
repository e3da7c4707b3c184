# BUNCH CLOCK
FREQUENCY PORT "bunch_clk" 40 MHZ;
LOCATE COMP "bunch_clk" SITE "C5";
IOBUF PORT "bunch_clk" IO_TYPE=LVDS DIFFRESISTOR=100;

# LINK INPUT
LOCATE COMP "link_in" SITE "C4";
IOBUF PORT "link_in" IO_TYPE=LVDS DIFFRESISTOR=100;

# PROBE OUTPUT
LOCATE COMP "probe_out" SITE "H2";
IOBUF PORT "probe_out" IO_TYPE=LVCMOS25;
