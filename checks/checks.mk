# own checks beside sign-off, on the final files of both levels
OWN_CHECK_TIMEOUT := 7200
OWN_CHECK_LOGS := build/checks/logs

# A check passes only when it exits 0 and its last verdict line says PASS. A time-out or a crash fails.
own_check = timeout $(OWN_CHECK_TIMEOUT) $(2) > $(OWN_CHECK_LOGS)/$(1).log 2>&1 && status=0 || status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) ' $(OWN_CHECK_LOGS)/$(1).log | tail -n 1 || true); \
	if [ $$status -eq 0 ] && [ "$${verdict%% *}" = PASS ]; then \
		echo "pass $(1)"; \
	else \
		echo "fail $(1): $${verdict:-exit status $$status}, see $(OWN_CHECK_LOGS)/$(1).log"; \
	fi;
OWN_CHECK_COUNT := 14

# Two lanes side by side: the flat sessions, which take most of the time, and the rest. A lane that
# stops early leaves checks without a line, and the count then fails.
own-checks:
	@mkdir -p $(OWN_CHECK_LOGS); rm -f $(OWN_CHECK_LOGS)/lane_*.txt; \
	{ $(call own_check,flat_timing,checks/flat_timing.tcl) \
	  $(call own_check,model_vs_flat,checks/model_vs_flat.tcl) } > $(OWN_CHECK_LOGS)/lane_flat.txt 2>&1 & \
	{ $(call own_check,vt_share.tile,checks/vt_share.py --level bge_tile) \
	  $(call own_check,vt_share.engine,checks/vt_share.py --level bge_engine) \
	  $(call own_check,hold_buffers.tile,checks/hold_buffers.tcl --level bge_tile) \
	  $(call own_check,hold_buffers.engine,checks/hold_buffers.tcl --level bge_engine) \
	  $(call own_check,clock_tree.tile,checks/clock_tree.tcl --level bge_tile) \
	  $(call own_check,clock_tree.tile.SS,checks/clock_tree.tcl --level bge_tile --corner SS) \
	  $(call own_check,clock_tree.tile.FF,checks/clock_tree.tcl --level bge_tile --corner FF) \
	  $(call own_check,clock_tree.engine,checks/clock_tree.tcl --level bge_engine) \
	  $(call own_check,clock_tree.engine.SS,checks/clock_tree.tcl --level bge_engine --corner SS) \
	  $(call own_check,clock_tree.engine.FF,checks/clock_tree.tcl --level bge_engine --corner FF) \
	  $(call own_check,scan_shift.tile,checks/scan_shift --level bge_tile) \
	  $(call own_check,scan_shift.engine,checks/scan_shift --level bge_engine) } > $(OWN_CHECK_LOGS)/lane_rest.txt 2>&1 & \
	wait; cat $(OWN_CHECK_LOGS)/lane_rest.txt $(OWN_CHECK_LOGS)/lane_flat.txt; \
	passed=$$(cat $(OWN_CHECK_LOGS)/lane_*.txt | grep -c '^pass ' || true); \
	failed=$$(cat $(OWN_CHECK_LOGS)/lane_*.txt | grep -c '^fail ' || true); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(OWN_CHECK_COUNT) ]

# The own checks read sign-off's parasitics, which its run writes in its first minutes: this waits
# for all three corners, newer than the level's database and no longer growing.
own-checks-beside:
	checks/wait_parasitics bge_engine
	$(MAKE) own-checks

.PHONY: own-checks own-checks-beside
