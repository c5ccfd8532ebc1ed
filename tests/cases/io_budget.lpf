# I/O budget test case
LOCATE COMP "host_clk" SITE "D13";
IOBUF PORT "host_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "host_data[0]" SITE "E13";
IOBUF PORT "host_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "link_a_clk" SITE "N6";
IOBUF PORT "link_a_clk" IO_TYPE=LVDS;
LOCATE COMP "link_a_data[0]" SITE "K4";
IOBUF PORT "link_a_data[0]" IO_TYPE=LVDS;
LOCATE COMP "core_reference_clk" SITE "W25";
IOBUF PORT "core_reference_clk" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_address[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
FREQUENCY PORT "host_clk" 60.0 MHz;
