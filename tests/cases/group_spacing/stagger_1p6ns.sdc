# the shift constraints with the tester's stagger cut from 2.5 to 1.6 ns a group, which leaves the
# group edges closer than 1.6 ns, so the group edge spacing check must fail on it
source constraints/shift.sdc
create_clock -name scan_clk1 -period 20.0 -waveform {1.6 11.6} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 20.0 -waveform {3.2 13.2} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 20.0 -waveform {4.8 14.8} [get_ports scan_clk3]
set_propagated_clock [all_clocks]
