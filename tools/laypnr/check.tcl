# flow/check.tcl under laypnr --no-guess. laypnr's own end-of-run checks (setup, hold, rails,
# limits) would judge a placement that is not legal yet, so none of them ends the run here.
check_run {}
source flow/check.tcl
