include = "signoff/squall_chn.toml"
name = "squall_chn_shift"

# The shift bench loads the chains between power-up and functional traffic. The window holds its 400 tck cycles of
# shift alone, 123,086.9 to 143,086.9 ns with the bench's seed, as an RTL run of the same bench shows (record "Peak
# supply charge per shift edge"); a change to the bench ahead of the shift moves it.
[power]
mode = "shift"
workload = "test=shift"
from_ns = 123086.9
to_ns = 143086.9
