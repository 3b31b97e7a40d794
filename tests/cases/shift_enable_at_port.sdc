set case_mode shift
set case_says "unconstrained endpoint"

# scan_en held at its port reaches the SE pin of every clock gate, and OpenSTA
# then passes no clock through the gates, so the flops behind them and the
# scan outputs of their chains are left untimed.
source constraints/shift.sdc
set_case_analysis 1 [get_ports scan_en]
