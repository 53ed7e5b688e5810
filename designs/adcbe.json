{
  "top": "adcbe",
  "files": [
    "rtl/common/adcbe_pkg.sv",
    "rtl/common/adcbe_clock_gate.sv",
    "rtl/common/adcbe_clock_mux.sv",
    "rtl/common/adcbe_divider.sv",
    "rtl/common/adcbe_sync.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ck_core", "period_ns": 0.94118, "target_ns": 0.94118},
    {"port": "ck_smp0", "period_ns": 1.88236, "target_ns": 1.88236},
    {"port": "ck_smp1", "period_ns": 1.88236, "target_ns": 1.88236},
    {"port": "ck_smp2", "period_ns": 1.88236, "target_ns": 1.88236},
    {"port": "ck_smp3", "period_ns": 1.88236, "target_ns": 1.88236},
    {"port": "ck_smp4", "period_ns": 1.88236, "target_ns": 1.88236},
    {"port": "ck_smp5", "period_ns": 1.88236, "target_ns": 1.88236},
    {"port": "ck_smp6", "period_ns": 1.88236, "target_ns": 1.88236},
    {"port": "ck_smp7", "period_ns": 1.88236, "target_ns": 1.88236},
    {"port": "ck_tx", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_smp0_n", "active": "low", "sync": false},
    {"port": "rst_smp1_n", "active": "low", "sync": false},
    {"port": "rst_smp2_n", "active": "low", "sync": false},
    {"port": "rst_smp3_n", "active": "low", "sync": false},
    {"port": "rst_smp4_n", "active": "low", "sync": false},
    {"port": "rst_smp5_n", "active": "low", "sync": false},
    {"port": "rst_smp6_n", "active": "low", "sync": false},
    {"port": "rst_smp7_n", "active": "low", "sync": false},
    {"port": "rst_tx_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "adcbe_tb",
    "files": ["tb/adcbe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_slice", "+test=reset_tx", "+test=resync", "+test=phase_sweep", "+test=link", "+test=collision", "+test=capture", "+test=estimator", "+test=bands", "+test=review"]
  },
  "spec": "doc/spec.rst",
  "model": "model/adcbe_model.py",
  "macros": ["adcbe_lane", "fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/adcbe.func.sdc"]},
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": ["Coordinated blind calibration for time interleaved ADCs", "On the convergence of joint channel and mismatch estimation for time-interleaved data converters"]
  }
}
