# Bad case of make fold-check: the first line of the sweep tracker changed after release 1.2's patches
1s/$/ \/\/ changed by the bad case/
