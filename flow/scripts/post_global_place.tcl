# Global placement hook

# Add the spare groups ahead of the stitch, so that their flops join a chain
source flow/scripts/spare_cells.tcl
source flow/scripts/scan_stitch.tcl
