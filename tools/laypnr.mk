# placement and routing by laypnr, which runs the flow's OpenROAD scripts
export OPENROAD_EXE = /usr/local/bin/laypnr
