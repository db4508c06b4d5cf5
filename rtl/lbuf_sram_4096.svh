// SRAM of a 4,096-pixel line
`define LBUF_SRAM_MACRO `LBUF_SRAM_4096
