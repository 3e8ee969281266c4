check_run -last {clocked timed}
