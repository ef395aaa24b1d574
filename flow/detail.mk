#==============================================================================
# detail.mk  --  ORFS settings of repair and detailed placement
#==============================================================================

# These settings reach ORFS on the command line of this stage only, so that
# a change here reruns this stage and the ones after it.

# Port cells go to their pins at the end of the resizer's step, once port
# buffering and repair have settled which cell drives each port, and the
# stage's detailed placement legalizes around them.
DETAIL_SETTINGS = POST_RESIZE_TCL=$(TIEQ_ROOT)/flow/port_drivers.tcl
