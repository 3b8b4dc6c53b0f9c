{
  "top": "sps_top",
  "files": [
    "rtl/sps_sync.sv",
    "rtl/sps_clock_gate.sv",
    "rtl/sps_ram_128x64.sv",
    "rtl/sps_ring_node.sv",
    "rtl/sps_cfg_xfer.sv",
    "rtl/sps_status_xfer.sv",
    "rtl/sps_row_hash.sv",
    "rtl/sps_row_scrub.sv",
    "rtl/sps_row_update.sv",
    "rtl/sps_row_pipe.sv",
    "rtl/sps_row_fifo.sv",
    "rtl/sps_row_report.sv",
    "rtl/sps_row_regs.sv",
    "rtl/sps_row.sv",
    "rtl/sps_top_reset.sv",
    "rtl/sps_top_header.sv",
    "rtl/sps_top_epoch.sv",
    "rtl/sps_top_entry.sv",
    "rtl/sps_top_table.sv",
    "rtl/sps_top_regs.sv",
    "rtl/sps_top.sv",
    "rtl/models/fakeregfile_128x64.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sps_tb",
    "files": ["tb/sps_ring_bfm.sv", "tb/sps_alert_monitor.sv", "tb/sps_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=same_cell", "+test=epoch", "+test=scrub_rate", "+test=table", "+test=stall", "+test=burst", "+test=launch_lock", "+test=resets +seed=1", "+test=ring", "+test=resets +seed=2", "+test=drop_saturate"]
  },
  "spec": "doc/spec.rst",
  "model": "model/sps_model.py",
  "macros": ["sps_row", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/sps_top/config.mk", "sdc": ["constraints/sps_top.flow.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
