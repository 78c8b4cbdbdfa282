# Mutants of the patched control block, one a line: name, then a sed expression on noc_control.sv
lock_ignored        s/assign write_taken = data_write \&\& !(lock \&\& locked_address);/assign write_taken = data_write;/
epoch_unguarded     s/locked_address <= rst || !ahb_haddr\[13\] || ahb_haddr\[2\];/locked_address <= rst || !ahb_haddr[13];/
policy_unguarded    s/locked_address <= rst || !ahb_haddr\[13\] || ahb_haddr\[2\];/locked_address <= rst || ahb_haddr[2];/
mark_late_bit       s/locked_address <= rst || !ahb_haddr\[13\] || ahb_haddr\[2\];/locked_address <= rst || !ahb_haddr[13] || ahb_haddr[3];/
set_by_bit_0        s/end else if (data_write \&\& ctrl_sel \&\& ahb_hwdata\[1\]) begin/end else if (data_write \&\& ctrl_sel \&\& ahb_hwdata[0]) begin/
set_without_ctrl    s/end else if (data_write \&\& ctrl_sel \&\& ahb_hwdata\[1\]) begin/end else if (data_write \&\& ahb_hwdata[1]) begin/
reset_kept          s/      lock <= 1'b0;/      lock <= lock;/
cleared_by_zero     s/end else if (data_write \&\& ctrl_sel \&\& ahb_hwdata\[1\]) begin/end else if (data_write \&\& ctrl_sel) begin/; s/      lock <= 1'b1;/      lock <= ahb_hwdata[1];/
read_back_missing   s/{30'b0, lock, irq_enable}/{31'b0, irq_enable}/
