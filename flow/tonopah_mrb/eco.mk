# Engineering change after routing
# Sign-off reads the slow corner with 12% more wire capacitance than the flow's nominal rules, and read the slowest
# register path of the top (6.5 ns of data, mostly long rebuffered wires) 0.48 ns slower than the flow. The change
# repairs setup on wires extracted as sign-off's slow corner does, to 0.05 ns of slack.
export ECO_SETUP_MARGIN = 0.05
