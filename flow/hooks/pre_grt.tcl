# Global route preparation

# Load the layout tool's own repair settings
if {[info exists ::env(PNR_TOOL_TCL)] && $::env(PNR_TOOL_TCL) ne ""} {
  source $::env(PNR_TOOL_TCL)
}
