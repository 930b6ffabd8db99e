# RESETS
# rst_n and presetn assert asynchronously and are released through a synchronizer in each domain. Their wires
# are bounded to one period of the fastest clock they reach, which also covers the ready outputs they gate.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
