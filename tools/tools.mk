# -----------------------------------------------------------------------------
# tools.mk : tools and commands that run each stage
# -----------------------------------------------------------------------------

SYNTH_TOOL   ?= gatesyn
LAYOUT_TOOL  ?= laypnr
VIEW_TOOL    ?= openroad
STREAM_TOOL  ?= klayout

# =============================================================================
# Stage commands
# =============================================================================

# $(call synth_command,log)
synth_command   = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# $(call layout_command,script,log)
export FLOW_HOOKS = tools/layout_hooks.tcl

layout_command  = $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1

# $(call view_command,script,log)
view_command    = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_splash $(1) > $(2) 2>&1

# $(call stream_command,script,log)
stream_command  = $(STREAM_TOOL) -zz -r $(1) > $(2) 2>&1

# $(call check_command,script,log)
check_command   = $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1

# Versions for the records
tool_versions   = { $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(VIEW_TOOL) -version; $(STREAM_TOOL) -v; } 2>&1
