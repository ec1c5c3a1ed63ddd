# ------------------------------------------------------------------------------
# pnr.mk  place-and-route tool command
# ------------------------------------------------------------------------------

PNR_THREADS := 8
PNR         := laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit
