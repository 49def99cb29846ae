# Tool command lines of the top. Nothing outside tools/ names a tool.

TOP_SYNTH_SCRIPT = tools/synth_top.tcl

# top synthesis, the slices black boxes timed by their slow view
# $(1): results folder, $(2): sources, $(3): SDC, $(4): the slice's Liberty view
define synthesize_top
	SYNTH_DIR=$(1) SYNTH_TOP=are_top SYNTH_BLACKBOX=are_slice SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) \
	SYNTH_LIBS="$(SS_LIBS) $(MEMORY_LIBS) $(4)" THREADS=$(THREADS) \
	$(SYNTHESIZE) --run-record $(1)/run.json $(TOP_SYNTH_SCRIPT)
endef

# clock tree and routing of the top
# The tree builder bounds the skew of the register trees under the trunk, and the router
# takes the trunk's layers and order from a hook.
TOP_CTS_ARGS = -max_skew 20
TOP_ROUTE_HOOK = tools/route_top.tcl
