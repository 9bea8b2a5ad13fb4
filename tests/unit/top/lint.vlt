`verilator_config
lint_off -rule PINCONNECTEMPTY
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/goldfinch.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/goldfinch.sv" -match "*ahb_hburst*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/goldfinch.sv" -match "*ahb_hprot*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/ahb_regs.sv" -match "*htrans*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/ahb_regs.sv" -match "*hwdata*"
lint_off -rule PROCASSINIT -file "*/rtl/top/map_xbar.sv" -match "*checked*"
lint_off -rule PROCASSINIT -file "*/rtl/top/report_merge.sv" -match "*checked*"
lint_off -rule PROCASSINIT -file "*/rtl/top/flop_fifo.sv" -match "*checked*"
lint_off -rule PROCASSINIT -file "*/rtl/top/map_xbar.sv" -match "*reset_cycles*"
lint_off -rule PROCASSINIT -file "*/rtl/top/report_merge.sv" -match "*reset_cycles*"
lint_off -rule PROCASSINIT -file "*/rtl/top/flop_fifo.sv" -match "*reset_cycles*"
