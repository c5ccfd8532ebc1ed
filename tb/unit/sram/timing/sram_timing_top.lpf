# Pins for the SRAM wrapper timing harness only, in the banks of the pin plan
LOCATE COMP "reference_clk" SITE "W25";
IOBUF PORT "reference_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "reference_clk" 25 MHZ;
LOCATE COMP "sram_dq[0]" SITE "AA22";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[1]" SITE "AA23";
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[2]" SITE "AB24";
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[3]" SITE "AA24";
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[4]" SITE "AB25";
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[5]" SITE "AA25";
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[6]" SITE "AE25";
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[7]" SITE "AD25";
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[8]" SITE "AF25";
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[9]" SITE "AE26";
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[10]" SITE "AD26";
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[11]" SITE "AC26";
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[12]" SITE "AB26";
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[13]" SITE "AA26";
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[14]" SITE "V24";
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[15]" SITE "W26";
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[16]" SITE "V26";
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[17]" SITE "U25";
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[18]" SITE "U26";
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[19]" SITE "T26";
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[20]" SITE "P25";
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[21]" SITE "P26";
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[22]" SITE "T25";
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[23]" SITE "R26";
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[24]" SITE "T24";
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[25]" SITE "U24";
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[26]" SITE "R24";
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[27]" SITE "P24";
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[28]" SITE "W23";
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[29]" SITE "V21";
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[30]" SITE "W22";
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[31]" SITE "W21";
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[32]" SITE "V23";
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[33]" SITE "U22";
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[34]" SITE "U21";
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[35]" SITE "U23";
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[0]" SITE "R23";
IOBUF PORT "sram_address[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[1]" SITE "T22";
IOBUF PORT "sram_address[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[2]" SITE "R21";
IOBUF PORT "sram_address[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[3]" SITE "T23";
IOBUF PORT "sram_address[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[4]" SITE "P23";
IOBUF PORT "sram_address[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[5]" SITE "P22";
IOBUF PORT "sram_address[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[6]" SITE "P21";
IOBUF PORT "sram_address[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[7]" SITE "N23";
IOBUF PORT "sram_address[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[8]" SITE "N26";
IOBUF PORT "sram_address[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[9]" SITE "N25";
IOBUF PORT "sram_address[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[10]" SITE "N24";
IOBUF PORT "sram_address[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[11]" SITE "M24";
IOBUF PORT "sram_address[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[12]" SITE "L25";
IOBUF PORT "sram_address[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[13]" SITE "M26";
IOBUF PORT "sram_address[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[14]" SITE "K26";
IOBUF PORT "sram_address[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[15]" SITE "L26";
IOBUF PORT "sram_address[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[16]" SITE "K25";
IOBUF PORT "sram_address[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_address[17]" SITE "J26";
IOBUF PORT "sram_address[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_byte_write_n[0]" SITE "K24";
IOBUF PORT "sram_byte_write_n[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_byte_write_n[1]" SITE "L24";
IOBUF PORT "sram_byte_write_n[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_byte_write_n[2]" SITE "H24";
IOBUF PORT "sram_byte_write_n[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_byte_write_n[3]" SITE "J24";
IOBUF PORT "sram_byte_write_n[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_write_n" SITE "H25";
IOBUF PORT "sram_write_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_chip_enable_n" SITE "H26";
IOBUF PORT "sram_chip_enable_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_clk" SITE "K23";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_advance_load" SITE "L23";
IOBUF PORT "sram_advance_load" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_output_enable_n" SITE "N21";
IOBUF PORT "sram_output_enable_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_clock_enable_n" SITE "N22";
IOBUF PORT "sram_clock_enable_n" IO_TYPE=LVCMOS25;
LOCATE COMP "response_parity" SITE "K22";
IOBUF PORT "response_parity" IO_TYPE=LVCMOS25;
LOCATE COMP "phase_error_seen" SITE "J23";
IOBUF PORT "phase_error_seen" IO_TYPE=LVCMOS25;
