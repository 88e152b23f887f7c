[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
read -formal vdec_regs.v
read -formal regs_mask_formal.sv
prep -top regs_mask_formal

[files]
vdec_regs.v
regs_mask_formal.sv
