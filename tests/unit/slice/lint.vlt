`verilator_config
lint_off -rule DECLFILENAME -file "*tb/models/*"
lint_off -rule DECLFILENAME -file "*tests/unit/slice/*"
lint_off -rule UNUSEDSIGNAL -file "*tests/unit/slice/*"
