# make bench: the testbench on the RTL, through the sign-off command
bench-run:
	signoff run signoff/erat.toml --only design,bench,coverage -j 8 --out build/bench
