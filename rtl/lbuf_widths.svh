// Line buffer widths
`ifndef LBUF_WIDTHS_SVH
`define LBUF_WIDTHS_SVH

// Take the longest line in pixels from the design, else the base's 2,048
`ifndef LBUF_MAX_PIXELS
`define LBUF_MAX_PIXELS 2048
`endif

// Derive the pixel, word and SRAM address widths
`define LBUF_PIXEL_BITS $clog2(`LBUF_MAX_PIXELS)
`define LBUF_LINE_WORDS (`LBUF_MAX_PIXELS / 8)
`define LBUF_ADDRESS_BITS $clog2(`LBUF_MAX_PIXELS / 8)

// Name the SRAM of each line length, one image row of 64-bit words
// Both names stand here in plain text, because sign-off finds the macros that need a
// model by scanning the sources, and it does not follow an include whose name is built.
`define LBUF_SRAM_2048 RM_IHPSG13_1P_256x64_c2_bm_bist
`define LBUF_SRAM_4096 RM_IHPSG13_1P_512x64_c2_bm_bist

// Pick the SRAM of this line length
// Synthesis pastes a macro argument before it expands it, so LBUF_SRAM_ cannot be joined
// to the pixel count in a macro name. The pick is read instead from the file whose name
// holds the count, and a line length without such a file stops here.
`define LBUF_SRAM_FILE(pixels) `"lbuf_sram_``pixels``.svh`"
`include `LBUF_SRAM_FILE(`LBUF_MAX_PIXELS)

`endif
