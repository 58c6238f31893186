# Settings of every layout session

# Extraction engine
# The router's present engine reads 4.8% more wire capacitance than
# sign-off's OpenRCX on the same routed layout and rules file (948.4 against
# 905.3 pF, 19% more to ground), and setup 0.10 ns worse at the median of the
# 500 worst endpoints. Its engine of commit e6c046fa reads 0.5% more, and
# setup 0.03 ns worse. Every extraction of the flow takes that engine, the
# fit of the unit values included.
set_extraction_version e6c046fa
