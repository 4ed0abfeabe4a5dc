# Canceller reload while active

CANCELLER_RELOAD_BUILD := $(BUILD)/canceller_reload_break
CANCELLER_RELOAD_RTL   := rtl/dsp/residual_canceller.sv

.PHONY: canceller-reload-break

# Replay the canceller vectors on a copy that ignores cfg_reload; each variant must fail in a reload frame
canceller-reload-break:
	@mkdir -p $(CANCELLER_RELOAD_BUILD)
	@sed 's/(cfg_reload || !active_next)/!active_next/' $(CANCELLER_RELOAD_RTL) \
	    > $(CANCELLER_RELOAD_BUILD)/residual_canceller.sv
	@if cmp -s $(CANCELLER_RELOAD_RTL) $(CANCELLER_RELOAD_BUILD)/residual_canceller.sv; then \
	    echo "canceller-reload-break: the load condition was not found, nothing was planted"; exit 1; fi
	@fail=0; \
	for variant in a b; do \
	    define=""; [ $$variant = b ] && define=-DVARIANT_B; \
	    log=$(CANCELLER_RELOAD_BUILD)/canceller_$$variant.log; \
	    echo "canceller-reload-break: variant $$variant with the reload ignored, a failure is expected"; \
	    iverilog -g2012 $$define -Irtl/dsp -o $(CANCELLER_RELOAD_BUILD)/tb_$$variant.vvp \
	        $(DSP_TB)/tb_residual_canceller.sv $(CANCELLER_RELOAD_BUILD)/residual_canceller.sv $(DSP_MULT) \
	        || { fail=$$((fail + 1)); continue; }; \
	    if vvp -n $(CANCELLER_RELOAD_BUILD)/tb_$$variant.vvp +vec=$(DSP_VECTORS)/canceller_$$variant.vec \
	            > $$log 2>&1; then \
	        grep -E 'passed, .* failed' $$log; \
	        echo "canceller-reload-break: variant $$variant passed with the reload ignored"; fail=$$((fail + 1)); \
	        continue; \
	    fi; \
	    frame=$$(awk '/^  slot .*RELOAD/ { cfg = $$0 } /^MISMATCH/ { print cfg; exit }' $$log); \
	    grep -m 1 '^MISMATCH' $$log; echo "  in the frame of:$$frame"; \
	    case "$$frame" in \
	    *"RELOAD 1"*) echo "canceller-reload-break: variant $$variant caught in a reload frame as expected" ;; \
	    *) echo "canceller-reload-break: variant $$variant failed outside a reload frame"; fail=$$((fail + 1)) ;; \
	    esac; \
	done; \
	if [ $$fail -eq 0 ]; then echo "canceller-reload-break: PASS"; else echo "canceller-reload-break: FAIL"; exit 1; fi
