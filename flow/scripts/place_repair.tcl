# setup repair on the placed cells, so that the placed database already shows
# what the long broadcast wires cost; the detailed placement that follows
# legalizes the new and resized cells
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
