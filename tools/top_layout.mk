# Settings of the router's own at the top. The top's core is about two thirds
# free, so cell area there is cheap: its timing repair goes on while a step
# gains slack, at up to 20 % of area for 1 % of the period (the router's
# default prices area higher and stopped its repair with slack missing).
TOP_LAYOUT_ENV := PNR_AREA_PER_PERIOD=20
