# EQUIVALENCE OF THE ROUTED NETLIST
# Three proofs in functional mode, scan_en held at 0: the placed netlist against the RTL, as in CI; the
# routed netlist against the placed one, register by register, through the clock-gate copies of the
# tree; and the refit's four products of the routed netlist against the RTL, register by register. The
# target takes the netlists as they stand and builds no layout stage, so run it after make finish.
EQUIVALENCE_BUILD ?= $(BUILD)/equivalence_final
REFIT_PRODUCTS := u_core.u_refit.a_slope_y* u_core.u_refit.a_radius_secant* u_core.u_refit.d_y_residual* \
	u_core.u_refit.d_y_square*

.PHONY: equivalence-final

equivalence-final:
	@mkdir -p $(EQUIVALENCE_BUILD)
	$(PINNED) $(EQUIVALENCE) $(BUILD)/place_detail.v $(EQUIVALENCE_BUILD)/placed $(TOP) $(THREADS) "$(MACROS)" \
		$(DESIGN_FILES) > $(EQUIVALENCE_BUILD)/placed.log 2>&1 || (tail -5 $(EQUIVALENCE_BUILD)/placed.log; exit 1)
	$(PINNED) tools/equivalence_layout.sh $(BUILD)/place_detail.v $(BUILD)/final.v $(EQUIVALENCE_BUILD)/routed $(TOP) \
		$(THREADS) "$(MACROS)" $(DESIGN_FILES) > $(EQUIVALENCE_BUILD)/routed.log 2>&1 \
		|| (tail -5 $(EQUIVALENCE_BUILD)/routed.log; exit 1)
	$(PINNED) tools/equivalence_points.sh $(BUILD)/final.v $(EQUIVALENCE_BUILD)/products $(TOP) $(THREADS) "$(MACROS)" \
		"$(REFIT_PRODUCTS)" $(DESIGN_FILES) > $(EQUIVALENCE_BUILD)/products.log 2>&1 \
		|| (tail -5 $(EQUIVALENCE_BUILD)/products.log; exit 1)
	@grep -h Verdict $(EQUIVALENCE_BUILD)/placed.log $(EQUIVALENCE_BUILD)/routed.log $(EQUIVALENCE_BUILD)/products.log
