# reference clock
LOCATE COMP "clock_reference" SITE "AD32";
IOBUF PORT "clock_reference" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock_reference" 25 MHZ;

# pll outputs
FREQUENCY NET "clock_core" 93.75 MHZ;
FREQUENCY NET "clock_tx" 125 MHZ;
FREQUENCY NET "clock_tx90" 125 MHZ;
FREQUENCY NET "clock_sdram" 133.333 MHZ;
FREQUENCY NET "clock_sdram_phase" 133.333 MHZ;

# sdram channel 0, bank 0
LOCATE COMP "sdram0_clock" SITE "F13";
IOBUF PORT "sdram0_clock" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_ras_n" SITE "F14";
IOBUF PORT "sdram0_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_cas_n" SITE "A13";
IOBUF PORT "sdram0_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_we_n" SITE "C13";
IOBUF PORT "sdram0_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dqm" SITE "D13";
IOBUF PORT "sdram0_dqm" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_bank[0]" SITE "E14";
IOBUF PORT "sdram0_bank[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_bank[1]" SITE "D14";
IOBUF PORT "sdram0_bank[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_address[0]" SITE "C14";
IOBUF PORT "sdram0_address[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_address[1]" SITE "B14";
IOBUF PORT "sdram0_address[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_address[2]" SITE "A14";
IOBUF PORT "sdram0_address[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_address[3]" SITE "F15";
IOBUF PORT "sdram0_address[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_address[4]" SITE "D15";
IOBUF PORT "sdram0_address[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_address[5]" SITE "C15";
IOBUF PORT "sdram0_address[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_address[6]" SITE "A15";
IOBUF PORT "sdram0_address[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_address[7]" SITE "F16";
IOBUF PORT "sdram0_address[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_address[8]" SITE "E16";
IOBUF PORT "sdram0_address[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_address[9]" SITE "D16";
IOBUF PORT "sdram0_address[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_address[10]" SITE "C16";
IOBUF PORT "sdram0_address[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_address[11]" SITE "B16";
IOBUF PORT "sdram0_address[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_address[12]" SITE "A16";
IOBUF PORT "sdram0_address[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

LOCATE COMP "sdram0_dq[0]" SITE "A11";
IOBUF PORT "sdram0_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[1]" SITE "B11";
IOBUF PORT "sdram0_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[2]" SITE "C11";
IOBUF PORT "sdram0_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[3]" SITE "D11";
IOBUF PORT "sdram0_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[4]" SITE "E11";
IOBUF PORT "sdram0_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[5]" SITE "F11";
IOBUF PORT "sdram0_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[6]" SITE "A10";
IOBUF PORT "sdram0_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[7]" SITE "B10";
IOBUF PORT "sdram0_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[8]" SITE "C10";
IOBUF PORT "sdram0_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[9]" SITE "D10";
IOBUF PORT "sdram0_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[10]" SITE "E10";
IOBUF PORT "sdram0_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[11]" SITE "F10";
IOBUF PORT "sdram0_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[12]" SITE "A9";
IOBUF PORT "sdram0_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[13]" SITE "C9";
IOBUF PORT "sdram0_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[14]" SITE "D9";
IOBUF PORT "sdram0_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[15]" SITE "F9";
IOBUF PORT "sdram0_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[16]" SITE "A8";
IOBUF PORT "sdram0_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[17]" SITE "B8";
IOBUF PORT "sdram0_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[18]" SITE "C8";
IOBUF PORT "sdram0_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[19]" SITE "D8";
IOBUF PORT "sdram0_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[20]" SITE "E8";
IOBUF PORT "sdram0_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[21]" SITE "F8";
IOBUF PORT "sdram0_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[22]" SITE "A7";
IOBUF PORT "sdram0_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[23]" SITE "B7";
IOBUF PORT "sdram0_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[24]" SITE "C7";
IOBUF PORT "sdram0_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[25]" SITE "D7";
IOBUF PORT "sdram0_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[26]" SITE "A5";
IOBUF PORT "sdram0_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[27]" SITE "A4";
IOBUF PORT "sdram0_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[28]" SITE "A3";
IOBUF PORT "sdram0_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[29]" SITE "A2";
IOBUF PORT "sdram0_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[30]" SITE "B4";
IOBUF PORT "sdram0_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[31]" SITE "B3";
IOBUF PORT "sdram0_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram channel 1, banks 0 and 1
LOCATE COMP "sdram1_clock" SITE "F20";
IOBUF PORT "sdram1_clock" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_ras_n" SITE "F19";
IOBUF PORT "sdram1_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_cas_n" SITE "A20";
IOBUF PORT "sdram1_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_we_n" SITE "C20";
IOBUF PORT "sdram1_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dqm" SITE "D20";
IOBUF PORT "sdram1_dqm" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_bank[0]" SITE "E19";
IOBUF PORT "sdram1_bank[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_bank[1]" SITE "D19";
IOBUF PORT "sdram1_bank[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_address[0]" SITE "C19";
IOBUF PORT "sdram1_address[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_address[1]" SITE "B19";
IOBUF PORT "sdram1_address[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_address[2]" SITE "A19";
IOBUF PORT "sdram1_address[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_address[3]" SITE "F18";
IOBUF PORT "sdram1_address[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_address[4]" SITE "D18";
IOBUF PORT "sdram1_address[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_address[5]" SITE "C18";
IOBUF PORT "sdram1_address[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_address[6]" SITE "A18";
IOBUF PORT "sdram1_address[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_address[7]" SITE "F17";
IOBUF PORT "sdram1_address[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_address[8]" SITE "E17";
IOBUF PORT "sdram1_address[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_address[9]" SITE "D17";
IOBUF PORT "sdram1_address[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_address[10]" SITE "C17";
IOBUF PORT "sdram1_address[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_address[11]" SITE "B17";
IOBUF PORT "sdram1_address[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_address[12]" SITE "A17";
IOBUF PORT "sdram1_address[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

LOCATE COMP "sdram1_dq[0]" SITE "A22";
IOBUF PORT "sdram1_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[1]" SITE "B22";
IOBUF PORT "sdram1_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[2]" SITE "C22";
IOBUF PORT "sdram1_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[3]" SITE "D22";
IOBUF PORT "sdram1_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[4]" SITE "E22";
IOBUF PORT "sdram1_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[5]" SITE "F22";
IOBUF PORT "sdram1_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[6]" SITE "A23";
IOBUF PORT "sdram1_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[7]" SITE "B23";
IOBUF PORT "sdram1_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[8]" SITE "C23";
IOBUF PORT "sdram1_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[9]" SITE "D23";
IOBUF PORT "sdram1_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[10]" SITE "E23";
IOBUF PORT "sdram1_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[11]" SITE "F23";
IOBUF PORT "sdram1_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[12]" SITE "A24";
IOBUF PORT "sdram1_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[13]" SITE "C24";
IOBUF PORT "sdram1_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[14]" SITE "D24";
IOBUF PORT "sdram1_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[15]" SITE "F24";
IOBUF PORT "sdram1_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[16]" SITE "A25";
IOBUF PORT "sdram1_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[17]" SITE "B25";
IOBUF PORT "sdram1_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[18]" SITE "C25";
IOBUF PORT "sdram1_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[19]" SITE "D25";
IOBUF PORT "sdram1_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[20]" SITE "E25";
IOBUF PORT "sdram1_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[21]" SITE "F25";
IOBUF PORT "sdram1_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[22]" SITE "A26";
IOBUF PORT "sdram1_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[23]" SITE "B26";
IOBUF PORT "sdram1_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[24]" SITE "C26";
IOBUF PORT "sdram1_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[25]" SITE "D26";
IOBUF PORT "sdram1_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[26]" SITE "A28";
IOBUF PORT "sdram1_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[27]" SITE "A29";
IOBUF PORT "sdram1_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[28]" SITE "A30";
IOBUF PORT "sdram1_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[29]" SITE "A31";
IOBUF PORT "sdram1_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[30]" SITE "B29";
IOBUF PORT "sdram1_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[31]" SITE "B30";
IOBUF PORT "sdram1_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram channel 2, banks 2 and 3
LOCATE COMP "sdram2_clock" SITE "H27";
IOBUF PORT "sdram2_clock" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_ras_n" SITE "K27";
IOBUF PORT "sdram2_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_cas_n" SITE "J27";
IOBUF PORT "sdram2_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_we_n" SITE "J26";
IOBUF PORT "sdram2_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dqm" SITE "H28";
IOBUF PORT "sdram2_dqm" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_bank[0]" SITE "K26";
IOBUF PORT "sdram2_bank[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_bank[1]" SITE "K28";
IOBUF PORT "sdram2_bank[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_address[0]" SITE "L29";
IOBUF PORT "sdram2_address[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_address[1]" SITE "N30";
IOBUF PORT "sdram2_address[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_address[2]" SITE "N29";
IOBUF PORT "sdram2_address[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_address[3]" SITE "L26";
IOBUF PORT "sdram2_address[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_address[4]" SITE "L27";
IOBUF PORT "sdram2_address[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_address[5]" SITE "N27";
IOBUF PORT "sdram2_address[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_address[6]" SITE "N26";
IOBUF PORT "sdram2_address[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_address[7]" SITE "P27";
IOBUF PORT "sdram2_address[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_address[8]" SITE "P26";
IOBUF PORT "sdram2_address[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_address[9]" SITE "P28";
IOBUF PORT "sdram2_address[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_address[10]" SITE "P29";
IOBUF PORT "sdram2_address[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_address[11]" SITE "R26";
IOBUF PORT "sdram2_address[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_address[12]" SITE "T26";
IOBUF PORT "sdram2_address[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

LOCATE COMP "sdram2_dq[0]" SITE "K29";
IOBUF PORT "sdram2_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[1]" SITE "J29";
IOBUF PORT "sdram2_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[2]" SITE "L30";
IOBUF PORT "sdram2_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[3]" SITE "L31";
IOBUF PORT "sdram2_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[4]" SITE "L32";
IOBUF PORT "sdram2_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[5]" SITE "K32";
IOBUF PORT "sdram2_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[6]" SITE "J32";
IOBUF PORT "sdram2_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[7]" SITE "K31";
IOBUF PORT "sdram2_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[8]" SITE "K30";
IOBUF PORT "sdram2_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[9]" SITE "J30";
IOBUF PORT "sdram2_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[10]" SITE "H30";
IOBUF PORT "sdram2_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[11]" SITE "H31";
IOBUF PORT "sdram2_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[12]" SITE "H32";
IOBUF PORT "sdram2_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[13]" SITE "F32";
IOBUF PORT "sdram2_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[14]" SITE "E32";
IOBUF PORT "sdram2_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[15]" SITE "F31";
IOBUF PORT "sdram2_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[16]" SITE "D32";
IOBUF PORT "sdram2_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[17]" SITE "C32";
IOBUF PORT "sdram2_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[18]" SITE "E30";
IOBUF PORT "sdram2_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[19]" SITE "F30";
IOBUF PORT "sdram2_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[20]" SITE "D31";
IOBUF PORT "sdram2_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[21]" SITE "D30";
IOBUF PORT "sdram2_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[22]" SITE "C31";
IOBUF PORT "sdram2_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[23]" SITE "B32";
IOBUF PORT "sdram2_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[24]" SITE "F28";
IOBUF PORT "sdram2_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[25]" SITE "F29";
IOBUF PORT "sdram2_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[26]" SITE "E29";
IOBUF PORT "sdram2_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[27]" SITE "D29";
IOBUF PORT "sdram2_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[28]" SITE "C30";
IOBUF PORT "sdram2_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[29]" SITE "C29";
IOBUF PORT "sdram2_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[30]" SITE "D28";
IOBUF PORT "sdram2_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[31]" SITE "C28";
IOBUF PORT "sdram2_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram channel 3, bank 3
LOCATE COMP "sdram3_clock" SITE "U30";
IOBUF PORT "sdram3_clock" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_ras_n" SITE "T30";
IOBUF PORT "sdram3_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_cas_n" SITE "N32";
IOBUF PORT "sdram3_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_we_n" SITE "P32";
IOBUF PORT "sdram3_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dqm" SITE "U31";
IOBUF PORT "sdram3_dqm" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_bank[0]" SITE "R30";
IOBUF PORT "sdram3_bank[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_bank[1]" SITE "P30";
IOBUF PORT "sdram3_bank[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_address[0]" SITE "P31";
IOBUF PORT "sdram3_address[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_address[1]" SITE "V26";
IOBUF PORT "sdram3_address[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_address[2]" SITE "V27";
IOBUF PORT "sdram3_address[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_address[3]" SITE "V29";
IOBUF PORT "sdram3_address[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_address[4]" SITE "U29";
IOBUF PORT "sdram3_address[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_address[5]" SITE "U28";
IOBUF PORT "sdram3_address[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_address[6]" SITE "T29";
IOBUF PORT "sdram3_address[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_address[7]" SITE "T28";
IOBUF PORT "sdram3_address[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_address[8]" SITE "R29";
IOBUF PORT "sdram3_address[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_address[9]" SITE "U26";
IOBUF PORT "sdram3_address[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_address[10]" SITE "U27";
IOBUF PORT "sdram3_address[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_address[11]" SITE "T27";
IOBUF PORT "sdram3_address[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_address[12]" SITE "R27";
IOBUF PORT "sdram3_address[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

LOCATE COMP "sdram3_dq[0]" SITE "R32";
IOBUF PORT "sdram3_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[1]" SITE "T31";
IOBUF PORT "sdram3_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[2]" SITE "W30";
IOBUF PORT "sdram3_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[3]" SITE "Y30";
IOBUF PORT "sdram3_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[4]" SITE "T32";
IOBUF PORT "sdram3_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[5]" SITE "U32";
IOBUF PORT "sdram3_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[6]" SITE "V32";
IOBUF PORT "sdram3_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[7]" SITE "W32";
IOBUF PORT "sdram3_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[8]" SITE "Y26";
IOBUF PORT "sdram3_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[9]" SITE "Y27";
IOBUF PORT "sdram3_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[10]" SITE "Y28";
IOBUF PORT "sdram3_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[11]" SITE "W28";
IOBUF PORT "sdram3_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[12]" SITE "Y29";
IOBUF PORT "sdram3_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[13]" SITE "W29";
IOBUF PORT "sdram3_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[14]" SITE "AB26";
IOBUF PORT "sdram3_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[15]" SITE "AC27";
IOBUF PORT "sdram3_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[16]" SITE "AB28";
IOBUF PORT "sdram3_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[17]" SITE "AB27";
IOBUF PORT "sdram3_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[18]" SITE "AC26";
IOBUF PORT "sdram3_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[19]" SITE "AD26";
IOBUF PORT "sdram3_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[20]" SITE "AD27";
IOBUF PORT "sdram3_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[21]" SITE "AE27";
IOBUF PORT "sdram3_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[22]" SITE "AE28";
IOBUF PORT "sdram3_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[23]" SITE "AE29";
IOBUF PORT "sdram3_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[24]" SITE "AB30";
IOBUF PORT "sdram3_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[25]" SITE "AB29";
IOBUF PORT "sdram3_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[26]" SITE "AC28";
IOBUF PORT "sdram3_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[27]" SITE "AD29";
IOBUF PORT "sdram3_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[28]" SITE "W31";
IOBUF PORT "sdram3_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[29]" SITE "Y32";
IOBUF PORT "sdram3_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[30]" SITE "AD30";
IOBUF PORT "sdram3_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[31]" SITE "AE30";
IOBUF PORT "sdram3_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# drive strength is left at the LVCMOS25 default because trellis sets DRIVE only on 3.3 V pins
# rgmii port 0, bank 7
LOCATE COMP "rgmii0_rx_clock" SITE "P6";
IOBUF PORT "rgmii0_rx_clock" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii0_rx_clock" 125 MHZ;
LOCATE COMP "rgmii0_rx_control" SITE "P7";
IOBUF PORT "rgmii0_rx_control" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_rx_data[0]" SITE "L7";
IOBUF PORT "rgmii0_rx_data[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_rx_data[1]" SITE "L6";
IOBUF PORT "rgmii0_rx_data[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_rx_data[2]" SITE "K5";
IOBUF PORT "rgmii0_rx_data[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_rx_data[3]" SITE "L4";
IOBUF PORT "rgmii0_rx_data[3]" IO_TYPE=LVCMOS25;

LOCATE COMP "rgmii0_tx_clock" SITE "J7";
IOBUF PORT "rgmii0_tx_clock" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii0_tx_control" SITE "J6";
IOBUF PORT "rgmii0_tx_control" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii0_tx_data[0]" SITE "J4";
IOBUF PORT "rgmii0_tx_data[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii0_tx_data[1]" SITE "K4";
IOBUF PORT "rgmii0_tx_data[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii0_tx_data[2]" SITE "K1";
IOBUF PORT "rgmii0_tx_data[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii0_tx_data[3]" SITE "L1";
IOBUF PORT "rgmii0_tx_data[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# rgmii port 1, bank 7
LOCATE COMP "rgmii1_rx_clock" SITE "N6";
IOBUF PORT "rgmii1_rx_clock" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii1_rx_clock" 125 MHZ;
LOCATE COMP "rgmii1_rx_control" SITE "N7";
IOBUF PORT "rgmii1_rx_control" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_rx_data[0]" SITE "N3";
IOBUF PORT "rgmii1_rx_data[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_rx_data[1]" SITE "N4";
IOBUF PORT "rgmii1_rx_data[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_rx_data[2]" SITE "K6";
IOBUF PORT "rgmii1_rx_data[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_rx_data[3]" SITE "K7";
IOBUF PORT "rgmii1_rx_data[3]" IO_TYPE=LVCMOS25;

LOCATE COMP "rgmii1_tx_clock" SITE "H6";
IOBUF PORT "rgmii1_tx_clock" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii1_tx_control" SITE "H5";
IOBUF PORT "rgmii1_tx_control" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii1_tx_data[0]" SITE "L2";
IOBUF PORT "rgmii1_tx_data[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii1_tx_data[1]" SITE "L3";
IOBUF PORT "rgmii1_tx_data[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii1_tx_data[2]" SITE "K2";
IOBUF PORT "rgmii1_tx_data[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii1_tx_data[3]" SITE "J1";
IOBUF PORT "rgmii1_tx_data[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# rgmii port 2, bank 6
LOCATE COMP "rgmii2_rx_clock" SITE "R7";
IOBUF PORT "rgmii2_rx_clock" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii2_rx_clock" 125 MHZ;
LOCATE COMP "rgmii2_rx_control" SITE "T7";
IOBUF PORT "rgmii2_rx_control" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_rx_data[0]" SITE "U6";
IOBUF PORT "rgmii2_rx_data[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_rx_data[1]" SITE "U7";
IOBUF PORT "rgmii2_rx_data[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_rx_data[2]" SITE "T4";
IOBUF PORT "rgmii2_rx_data[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_rx_data[3]" SITE "U5";
IOBUF PORT "rgmii2_rx_data[3]" IO_TYPE=LVCMOS25;

LOCATE COMP "rgmii2_tx_clock" SITE "V6";
IOBUF PORT "rgmii2_tx_clock" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii2_tx_control" SITE "V7";
IOBUF PORT "rgmii2_tx_control" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii2_tx_data[0]" SITE "R3";
IOBUF PORT "rgmii2_tx_data[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii2_tx_data[1]" SITE "T3";
IOBUF PORT "rgmii2_tx_data[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii2_tx_data[2]" SITE "U2";
IOBUF PORT "rgmii2_tx_data[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii2_tx_data[3]" SITE "U3";
IOBUF PORT "rgmii2_tx_data[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# rgmii port 3, bank 6
LOCATE COMP "rgmii3_rx_clock" SITE "P5";
IOBUF PORT "rgmii3_rx_clock" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii3_rx_clock" 125 MHZ;
LOCATE COMP "rgmii3_rx_control" SITE "P4";
IOBUF PORT "rgmii3_rx_control" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_rx_data[0]" SITE "R6";
IOBUF PORT "rgmii3_rx_data[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_rx_data[1]" SITE "T6";
IOBUF PORT "rgmii3_rx_data[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_rx_data[2]" SITE "R4";
IOBUF PORT "rgmii3_rx_data[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_rx_data[3]" SITE "T5";
IOBUF PORT "rgmii3_rx_data[3]" IO_TYPE=LVCMOS25;

LOCATE COMP "rgmii3_tx_clock" SITE "U4";
IOBUF PORT "rgmii3_tx_clock" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii3_tx_control" SITE "V4";
IOBUF PORT "rgmii3_tx_control" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii3_tx_data[0]" SITE "P2";
IOBUF PORT "rgmii3_tx_data[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii3_tx_data[1]" SITE "P3";
IOBUF PORT "rgmii3_tx_data[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii3_tx_data[2]" SITE "N1";
IOBUF PORT "rgmii3_tx_data[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii3_tx_data[3]" SITE "P1";
IOBUF PORT "rgmii3_tx_data[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# phy management, banks 6 and 7
LOCATE COMP "phy_reset_n[0]" SITE "J3";
IOBUF PORT "phy_reset_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_interrupt_n[0]" SITE "K3";
IOBUF PORT "phy_interrupt_n[0]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n[1]" SITE "H2";
IOBUF PORT "phy_reset_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_interrupt_n[1]" SITE "H3";
IOBUF PORT "phy_interrupt_n[1]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n[2]" SITE "W3";
IOBUF PORT "phy_reset_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_interrupt_n[2]" SITE "Y3";
IOBUF PORT "phy_interrupt_n[2]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n[3]" SITE "R1";
IOBUF PORT "phy_reset_n[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_interrupt_n[3]" SITE "T2";
IOBUF PORT "phy_interrupt_n[3]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "mdio_clock" SITE "F2";
IOBUF PORT "mdio_clock" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "mdio_data" SITE "E1";
IOBUF PORT "mdio_data" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;

# host qspi, bank 4
LOCATE COMP "qspi_clock" SITE "AM1";
IOBUF PORT "qspi_clock" IO_TYPE=LVCMOS33;
LOCATE COMP "qspi_select_n" SITE "AM29";
IOBUF PORT "qspi_select_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "qspi_data[0]" SITE "AL28";
IOBUF PORT "qspi_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "qspi_data[1]" SITE "AK28";
IOBUF PORT "qspi_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "qspi_data[2]" SITE "AK32";
IOBUF PORT "qspi_data[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "qspi_data[3]" SITE "AJ32";
IOBUF PORT "qspi_data[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "host_interrupt_n" SITE "AM30";
IOBUF PORT "host_interrupt_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# board control, bank 4
LOCATE COMP "board_reset_n" SITE "AL30";
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP HYSTERESIS=ON;
LOCATE COMP "heartbeat" SITE "AK31";
IOBUF PORT "heartbeat" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[0]" SITE "AJ31";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "AM31";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[2]" SITE "AL32";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[3]" SITE "AG28";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[4]" SITE "AG29";
IOBUF PORT "led[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[5]" SITE "AJ28";
IOBUF PORT "led[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[6]" SITE "AH28";
IOBUF PORT "led[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[7]" SITE "AH30";
IOBUF PORT "led[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
