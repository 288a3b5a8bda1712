# The ECO stage in laypnr, with the start's routed database, its scan chains and the patch.
$(ROUTE_DIR)/4_eco.odb: $(ROUTE_DIR)/stamps/4_eco
	$(call route_logged,4_eco,flow/eco.tcl,START_DB=$(START_ROUTE)/final.odb START_CHAINS=$(START_FLOW)/scan_chains.txt \
	    ECO_PATCH=$(ECO_PATCH))
