# simulator for the reset and scan checks
SIMULATOR = poppy sim --threads 4
