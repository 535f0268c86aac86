# the router's own count of rule violations on a routed database, routing nothing
read_db $::env(CHECK_DB)
detailed_route -check_only -output_drc $::env(CHECK_OUT)
