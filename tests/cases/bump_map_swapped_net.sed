/^c1r1 /s/ VDD / VSS /
