# the router's own check of the finished wiring: opens, dead ends, rings and joints by metal alone
puts "wiring faults: [check_wiring]"
