# own checks beside sign-off, on the final files of both levels
OWN_CHECK_TIMEOUT := 7200
OWN_CHECK_LOGS := build/checks/logs

# A check passes only when it exits 0 and its last verdict line says PASS. A time-out or a crash fails.
own_check = timeout $(OWN_CHECK_TIMEOUT) $(2) > $(OWN_CHECK_LOGS)/$(1).log 2>&1 && status=0 || status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) ' $(OWN_CHECK_LOGS)/$(1).log | tail -n 1 || true); \
	if [ $$status -eq 0 ] && [ "$${verdict%% *}" = PASS ]; then \
		passed=$$((passed + 1)); echo "pass $(1)"; \
	else \
		failed=$$((failed + 1)); echo "fail $(1): $${verdict:-exit status $$status}, see $(OWN_CHECK_LOGS)/$(1).log"; \
	fi;

own-checks:
	@mkdir -p $(OWN_CHECK_LOGS); passed=0; failed=0; \
	$(call own_check,vt_share.tile,checks/vt_share.py --level bge_tile) \
	$(call own_check,vt_share.engine,checks/vt_share.py --level bge_engine) \
	$(call own_check,hold_buffers.tile,checks/hold_buffers.tcl --level bge_tile) \
	$(call own_check,hold_buffers.engine,checks/hold_buffers.tcl --level bge_engine) \
	$(call own_check,clock_tree.tile,checks/clock_tree.tcl --level bge_tile) \
	$(call own_check,clock_tree.engine,checks/clock_tree.tcl --level bge_engine) \
	$(call own_check,clock_tree.engine.SS,checks/clock_tree.tcl --level bge_engine --corner SS) \
	$(call own_check,clock_tree.engine.FF,checks/clock_tree.tcl --level bge_engine --corner FF) \
	$(call own_check,scan_shift.tile,checks/scan_shift --level bge_tile) \
	$(call own_check,scan_shift.engine,checks/scan_shift --level bge_engine) \
	$(call own_check,flat_timing,checks/flat_timing.tcl) \
	$(call own_check,model_vs_flat,checks/model_vs_flat.tcl) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: own-checks
