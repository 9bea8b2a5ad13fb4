`verilator_config
lint_off -rule PINCONNECTEMPTY
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/goldfinch.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/goldfinch.sv" -match "*ahb_hburst*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/goldfinch.sv" -match "*ahb_hprot*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/ahb_regs.sv" -match "*htrans*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/ahb_regs.sv" -match "*hwdata*"
