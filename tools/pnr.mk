# place and route: the stock flow runs on laypnr, which takes OpenROAD's
# command line, Tcl and flow variables
OPENROAD_EXE := /usr/local/bin/laypnr
