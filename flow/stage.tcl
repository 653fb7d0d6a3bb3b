# openroad reads its script argument a command at a time, so an edit during a run would change the rest of it;
# source reads the stage's script whole
source flow/$::env(STAGE).tcl
