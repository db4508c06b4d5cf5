// SRAM of a 2,048-pixel line
`define LBUF_SRAM_MACRO `LBUF_SRAM_2048
