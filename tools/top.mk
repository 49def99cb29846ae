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
# The tree builder bounds the skew of the register trees under the trunk. Its leaves drive
# up to 40 registers at a slew of 60 ps at the slow corner (about 40 ps at the typical one,
# against the limit of 60), which halves the clock cells in the crowded centre channel. Its
# own wide-spacing rule on the upper tree levels is left off: there the NACK merge's gated
# clock nets span 60 to 120 um of the channel, and with the rule the channel's tightest
# places came to 134% of what the detailed router can fill (111% without it).
# The router takes the trunk's layers and order from a hook.
TOP_CTS_ARGS = -max_skew 20 -max_slew 60 -sink_clustering_size 40 -apply_ndr none -no_tree_balance
TOP_ROUTE_HOOK = tools/route_top.tcl

# The trunk's long runs are laid as wires before global routing, so the global router skips
# those nets and its estimates give them no wire (GRT-1271). In the ECO a net that an edit
# changes loses its extracted parasitics and is estimated anew until it is routed again
# (STA-3192). These two messages alone pass.
TOP_STAGE_ALLOW = --allow GRT-1271,STA-3192
