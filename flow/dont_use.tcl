# Cells kept out of layout repair

# Bar flops, latches and scan cells from repair
# Scan flops enter only through the swap, and the odd x1p5 and xp33 sizes have poor pin access.
set_dont_use {DFFHQx4* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
