# Tool command lines

THREADS := 4

# Synthesis
SYNTH := gatesyn tools/synth.tcl $(THREADS)

# Floorplan and placement
PNR := laypnr -threads $(THREADS) -no_splash -exit

# Layout picture, which the router cannot draw
IMAGE := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit
