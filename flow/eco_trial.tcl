# BANNED CELLS
# Four-input AOI and OAI cells of the two Vts in use stand in for the
# update's five-input ones, which the frozen levels do not hold. The updated
# Liberty keeps them, so the ECO also bars them from repair.
set ECO_TRIAL_BANNED {
  AOI22x1_ASAP7_75t_L AOI22x1_ASAP7_75t_SL
  OAI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_SL
}

# REPAIR
# 7 ps above the level's ECO hold margin (12 ps in the lane, 9 at the top),
# which is above both levels' fast-corner hold slack under the updated kit,
# so that the repair round has endpoints to mend.
set ECO_TRIAL_HOLD_MARGIN [expr {$ECO_HOLD_MARGIN + 7}]
