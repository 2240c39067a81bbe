# the leakage goal of the grade follows from the sign-off of its closed database
