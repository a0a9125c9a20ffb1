# ----------------------------------------------------------------------------
# fujisawa_hub_idle.toml
# Power of the idle run, for the idle to full-load ratio
# ----------------------------------------------------------------------------

include = "signoff/fujisawa_hub.toml"
name    = "fujisawa_hub_idle"

# The 30,000 core cycles with three configured devices and only SOFs from both hosts
[power]
workload = "test=idle"
from_ns  = "idle_start_ns"
to_ns    = "idle_end_ns"
