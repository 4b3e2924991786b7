[frozen]
start  = "build/flow/results/asap7/pec_engine/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
