{
  "top": "adcbe_lane",
  "files": [
    "rtl/common/adcbe_pkg.sv",
    "rtl/common/adcbe_clock_gate.sv",
    "rtl/common/adcbe_clock_mux.sv",
    "rtl/common/adcbe_divider.sv",
    "rtl/common/adcbe_sync.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ck_core", "period_ns": 0.94118, "target_ns": 0.94118},
    {"port": "ck_smp", "period_ns": 1.88236, "target_ns": 1.88236}
  ],
  "reset": {"port": "core_rst", "active": "high", "sync": true},
  "more_resets": [{"port": "smp_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "adcbe_tb",
    "files": ["rtl/top/*.sv", "rtl/models/*.sv", "tb/adcbe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_slice", "+test=reset_tx", "+test=resync", "+test=phase_sweep", "+test=link", "+test=collision", "+test=capture", "+test=estimator", "+test=bands", "+test=review"]
  },
  "spec": "doc/spec.rst",
  "model": "model/adcbe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["constraints/adcbe_lane.func.sdc"]},
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": ["Coordinated blind calibration for time interleaved ADCs", "On the convergence of joint channel and mismatch estimation for time-interleaved data converters"]
  }
}
