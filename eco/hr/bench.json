{
  "plusargs": [
    "+test=hr_workload",
    "+test=hr_sweep",
    "+test=hr_headlight",
    "+test=hr_led",
    "+test=hr_corners",
    "+test=hr_counter",
    "+test=hr_apply",
    "+test=hr_core_reset",
    "+test=hr_axil_reset",
    "+test=hr_both_resets",
    "+test=hr_ranges",
    "+test=hr_random"
  ],
  "seconds": 40
}
