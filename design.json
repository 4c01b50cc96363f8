{
  "top": "turbanshell_ll",
  "files": ["rtl/crc16_pkg.sv", "rtl/sync_cell.sv", "rtl/reset_sync.sv", "rtl/domain_reset.sv", "rtl/clock_mux.sv",
            "rtl/sram_256x128.sv", "rtl/regfile_64x64.sv", "rtl/flit_cdc_fifo.sv", "rtl/rx_phy_capture.sv", "rtl/tx_phy_launch.sv",
            "rtl/rx_crc_check.sv", "rtl/rx_flit_decode.sv", "rtl/rx_unpack.sv", "rtl/rx_queue.sv", "rtl/tx_ingress.sv", "rtl/tx_pack.sv",
            "rtl/tx_crc_gen.sv", "rtl/tx_mux.sv", "rtl/retry_buffer.sv", "rtl/retry_local.sv", "rtl/retry_remote.sv", "rtl/ack_credit.sv",
            "rtl/link_control.sv", "rtl/apb_regs.sv", "rtl/turbanshell_ll.sv"],
  "inc": [],
  "clocks": [{"port": "lclk", "period_ns": 0.941, "target_ns": 0.941},
             {"port": "pclk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "cfgclk", "period_ns": 10.0, "target_ns": 10.0},
             {"port": "scan_clk", "period_ns": null, "target_ns": 5.0}],
  "reset": {"port": "lrst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "prst_n", "active": "low", "sync": false},
                  {"port": "cfgrst_n", "active": "low", "sync": false}],
  "bench": {"top": "turbanshell_ll_tb",
            "files": ["tb/bench_report_pkg.sv", "tb/flit_pkg.sv", "tb/reference_vectors_pkg.sv", "tb/scoreboard_pkg.sv",
                      "tb/phy_model_pkg.sv", "tb/peer_link_pkg.sv", "tb/memory_controller_pkg.sv", "tb/apb_master.sv",
                      "tb/turbanshell_ll_tb.sv"],
            "inc": [],
            "data": ["tests/cases/*.txt"],
            "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=line_rate", "+test=crc_replay", "+test=window", "+test=retry_timeout",
                         "+test=parity", "+test=reset_alone +seed=1", "+test=reset_all +seed=2", "+test=apb",
                         "+test=backpressure +seed=3", "+test=link_down", "+test=link_rules"]},
  "spec": "doc/plan.rst",
  "model": "model/reference/turbanshell_ll_reference.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tx_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
