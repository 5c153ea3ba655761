# laypnr buffers every net that runs over or into a hardened lane against
# crosstalk (RSZ-9972), which no limit of this design asks for. At the top
# that took 6,074 buffers at global route, so the cures are turned off.
set_signoff_parts -noise_cures 0
