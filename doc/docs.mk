.PHONY: schedule-neighbors

# no schedule offset next to a port register or return flop, in either mode
schedule-neighbors: $(BUILD)/6_final.odb
	status=0; \
	for mode in func shift; do \
	  NEIGHBOR_DB=$< NEIGHBOR_MODE=$$mode $(PIN) $(PNR_RUN) scripts/schedule_neighbors.tcl 2>&1 \
	    | tee $(BUILD)/schedule_neighbors_$$mode.log || status=1; \
	done; \
	exit $$status
