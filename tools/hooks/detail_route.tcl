# As at global route, the crosstalk cures stay off, since no limit of this
# design asks for them.
set_signoff_parts -noise_cures 0
