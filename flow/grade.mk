# SPEED GRADE
# The layout is closed at the faster grade, and the 800 MHz grade is signed off
# on the same database. The functional constraints read this period in ps.
export SF_CLK_PERIOD_PS = 1000
