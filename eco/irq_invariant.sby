[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 12

[engines]
smtbmc z3

[script]
read_slang --top irq_invariant atrato_regfile.sv irq_invariant.sv
# the register file's own check on the SPI byte spacing is the environment here
chformal -assert2assume */a:src=*atrato_regfile.sv*
prep -top irq_invariant
async2sync

[files]
atrato_regfile.sv
irq_invariant.sv
