# Simulator: unit benches under tests/units/NAME, each with a files.f whose
# paths count from the project's root and a top named tb_NAME.
SIM_THREADS ?= 2

unit-%:
	mkdir -p build/sim/$*
	poppy sim -f tests/units/$*/files.f --top tb_$* --seed 1 --threads $(SIM_THREADS) --cache build/sim/$*
