# Layout tool for the placement and routing flow: laypnr takes OpenROAD's command line and
# scripts, and runs the flow's stages in place of openroad.
LAYOUT_EXE := /usr/local/bin/laypnr
