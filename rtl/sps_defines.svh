// Build-wide sizing

`ifndef SPS_DEFINES_SVH
`define SPS_DEFINES_SVH

// Set the bitmap width of a cell (16, 32 or 64)
`ifndef SPS_BITMAP_W
`define SPS_BITMAP_W 32
`endif

`endif
