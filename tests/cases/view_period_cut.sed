# cuts the core period to 750 ps: the clock check must refuse it
s/^create_clock -name clk -period [0-9.]*/create_clock -name clk -period 750/
