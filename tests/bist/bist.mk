# Memory test and shift simulation on the final netlists

.PHONY: memory-test memory-test-bad scan-shift-final

memory-test:
	SIM_RUN="$(SIM_RUN)" PNR_RUN="$(PNR_RUN)" sh tests/bist/run.sh good

memory-test-bad:
	SIM_RUN="$(SIM_RUN)" PNR_RUN="$(PNR_RUN)" sh tests/bist/run.sh bad

scan-shift-final:
	SIM_RUN="$(SIM_RUN)" PNR_RUN="$(PNR_RUN)" sh tests/bist/shift_final.sh
