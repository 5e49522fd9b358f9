# Func constraints with one bound on a port that does not exist
# Expect: FAIL [0-9]* warnings while reading
source [file join [file dirname [info script]] .. .. constraints sshub_func.sdc]
set_max_delay 8.0 -from [get_ports no_such_port]
