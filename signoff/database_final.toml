# the closed database is the start of recovery, so nothing is held frozen against it
