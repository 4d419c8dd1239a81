# PARTITION ABSTRACT
# One session for each corner, because a session with several corners gives
# every view the slow clock-to-output.
$(BUILD_DIR)/ingress_port/abstract.hash: FORCE $(BUILD_DIR)/ingress_port/place.odb \
    constraints/ingress_port.func.sdc $(FLOW_DIR)/common.tcl $(FLOW_DIR)/abstract.tcl
	$(call content_hash,)

$(ABSTRACT_VIEWS) &: $(BUILD_DIR)/ingress_port/abstract.hash
	@echo "flow: abstract of ingress_port"
	@mkdir -p $(BUILD_DIR)/ingress_port/abstract
	$(call logged,$(ingress_port_ENV) VIEW_CORNER=slow $(ODB_TCL) $(FLOW_DIR)/abstract.tcl,$(BUILD_DIR)/ingress_port/abstract_slow.log)
	$(call logged,$(ingress_port_ENV) VIEW_CORNER=typical $(ODB_TCL) $(FLOW_DIR)/abstract.tcl,$(BUILD_DIR)/ingress_port/abstract_typical.log)
	$(call logged,$(ingress_port_ENV) VIEW_CORNER=fast $(ODB_TCL) $(FLOW_DIR)/abstract.tcl,$(BUILD_DIR)/ingress_port/abstract_fast.log)

abstract-ingress_port: $(ABSTRACT_VIEWS)
.PHONY: abstract-ingress_port
