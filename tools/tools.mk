SYNTHESIS = gatesyn
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
SYNTH_SCRIPT = tools/synth.tcl
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version)

define run_synthesis
	$(SYNTHESIS) $(SYNTH_SCRIPT) >$(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# a stage also fails where its log shows a constraint that matched nothing
define run_layout
	$(LAYOUT) $(1) >$(2) 2>&1 || { tail -20 $(2); exit 1; }; tools/constraint_messages.sh $(2)
endef
