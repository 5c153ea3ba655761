Floorplan check on the routed layouts, and CI alone
===================================================

The grade's target list names the chains and the routing layers beside the
outline, pins and macro places. The target check did not judge the first
two, and the floorplan check, which does, ran only on placed layouts in CI.
``make checks`` now also runs the floorplan check on each level's routed
DEF (commit 4160c6a). On the layouts of the release build of record 32 and
on the trial levels built from them, it passed in every mode::

  make check-floorplan GRADE=1250
  PASS  utilization              58.9% routed (target: at most 60%)
  PASS  chains/length            391 391 391 390 flops (target: at most 500 flops a chain)
  PASS  base/pins                428 signal pins, none differing (target: the base's signal pins with their layers and shapes)
  PASS check_floorplan cpr_lane: 16 items
  PASS  utilization              43.5% routed outside the lanes (target: at most 60%)
  PASS  chains/length            428 428 428 428 428 428 428 428 428 426 156 flops (target: at most 500 flops a chain)
  PASS check_floorplan spantik_cpr: 25 items

``make check-floorplan``, with ``ECO=1`` and with ``TRIAL=1`` passed at both
levels as well (14 and 21 items). With a level whose routed DEF is missing
the step fails (``FAIL check_floorplan: build/cpr_lane_nothing/6_final.def
is missing``, exit 1). The release run of record 32 ran before this step
existed, so it is not in that run's checks.

CI from a fresh clone of 90208f5 with an empty HOME and eight jobs, alone on
the machine, passed in 19.2 minutes (``ci: passed``, exit 0), against 17.2
minutes before the grade's steps (record 29).
