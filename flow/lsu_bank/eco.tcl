# lsu_bank ECO edits on the routed database
#
# Empty: no ECO has been asked for.
