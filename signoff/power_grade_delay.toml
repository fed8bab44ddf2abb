# The grade's workload with both delays at 2: every setting from 2 to 64 reads and writes both delay
# memories on every cycle, where 0 and 1 bypass them. The same 16 us window of sustained traffic.
[power]
workload = "+test=grade_delay"
from_ns = "grade_delay_window_from_ns"
to_ns = "grade_delay_window_to_ns"
