# the stage report of the ECO step's last database, on its own extraction
source $::env(IMPOST_IGR_FLOW)/eco_session.tcl
