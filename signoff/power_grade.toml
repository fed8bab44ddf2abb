# The grade test alone runs the core at 727.3 ps from its first edge, and power is averaged over its 16 us
# window of sustained traffic at 5.5 GS/s with both delays at 0, the NCO at 0 Hz and every register file's
# gate as the traffic sets it.
[power]
workload = "+test=grade"
from_ns = "grade_window_from_ns"
to_ns = "grade_window_to_ns"
