# ---------------------------------------------------------------------------------------------------------
# ECO 1: hand-off views and own checks of the ECO top, included by the Makefile
