# Mutants of the release 1.2 status fields

.PHONY: eco-mutants
eco-mutants: eco-sources
	SIM_RUN="$(SIM_RUN)" sh $(PROJECT_ROOT)/eco/mutants.sh
