# Repair price
# The repairs weigh area against period and stopped setup repair with RSZ-9933 ("further
# steps gained less than they cost ... 1 % of the period is worth 1.1 % of area") while the
# dispatcher still missed by 2.5 ns and 87% of the free room was left. Area counts for
# little in this block, so a percent of the period is priced at 20% of area.
set_opt_config -area_per_period 20
