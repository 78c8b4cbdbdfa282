# Policy lock on spare cells
# Written from the patched control block. Sign-off's equivalence check holds the mapped
# netlist to the synthesis of the patched RTL.

# Base signals that the patch reads
# register: a register's output pin. port: an input port, and input: a register's D input, each
# taken on its buffer chain where the new path's setup and hold margins are best balanced,
# judged against a base register on that chain and the gate levels that the patch puts behind
# it. tree: a register output behind its buffers, taken at the copy nearest the first new
# register.
set eco_signals {
  address_15_n register {u_control/data_address[15]} QN
  address_14_n register {u_control/data_address[14]} QN
  address_13_n register {u_control/data_address[13]} QN
  address_12_n register {u_control/data_address[12]} QN
  address_11_n register {u_control/data_address[11]} QN
  address_10_n register {u_control/data_address[10]} QN
  address_9_n  register {u_control/data_address[9]} QN
  address_8_n  register {u_control/data_address[8]} QN
  address_7_n  register {u_control/data_address[7]} QN
  address_6_n  register {u_control/data_address[6]} QN
  address_5_n  register {u_control/data_address[5]} QN
  address_4_n  register {u_control/data_address[4]} QN
  address_3_n  register {u_control/data_address[3]} QN
  address_2_n  register {u_control/data_address[2]} QN
  write_n      register {u_control/data_write} QN
  read_ctrl_n  register {u_control/read_select[0]} QN
  next_13      input    {u_control/data_address[13]} {u_control/data_address[13] 3}
  next_2       input    {u_control/data_address[2]} {u_control/data_address[2] 2}
  write_data_1 port     {ahb_hwdata[1]} {u_control/irq_enable 2}
  reset        tree     {u_control/u_reset_sync/second_stage} QN
}

# New registers, each on the clock group and an ungated branch of a base register
# name, base register, D input net, inverted output net
set eco_flops {
  lock           {u_control/data_write} lock_next   lock_n
  locked_address {u_control/data_write} locked_next locked_address_n
}

# Gates: name, kind, input nets in pin order, output net
# The write data bit enters the lock's next state two levels from its register, since the
# data phase's port paths leave it little time. The guarded-word mark takes a buffer ahead of
# its register, since its two levels from the address left hold 2.3 ps short at FF. LOCK's
# output drives the write gate alone, and a buffer takes its other loads: with four loads and
# its chain's wire the spare flop took 106 ps to its output, and the epoch count's load missed
# setup by 5.9 ps at 750 ps.
set eco_gates {
  next_13_n    INV   {next_13}                                         next_13_n
  locked_word  OR2   {next_13_n next_2}                                locked_word
  locked_delay BUF   {locked_word}                                     locked_next
  block_high   AND4  {address_15_n address_14_n address_12_n address_11_n} block_high
  block_middle AND4  {address_10_n address_9_n address_8_n address_7_n}    block_middle
  address_13   INV   {address_13_n}                                    address_13
  block_low    AND4  {address_6_n address_5_n address_4_n address_13}  block_low
  block_upper  AND2  {block_high block_middle}                         block_upper
  block_hit    AND2  {block_upper block_low}                           block_hit
  write        INV   {write_n}                                         write
  lock_write   AND4  {block_hit address_3_n address_2_n write}         lock_write
  lock_copy    BUF   {lock_n}                                          lock_n_copy
  lock_held    INV   {lock_n_copy}                                     lock_held
  lock_open    AOI21 {write_data_1 lock_write lock_held}               lock_open
  lock_d       NOR2  {lock_open reset}                                 lock_next
  locked_hit   NOR2  {lock_n locked_address_n}                         locked_hit
  write_gate   OR2   {write_n locked_hit}                              write_taken_n
  read_lock    NOR2  {read_ctrl_n lock_n_copy}                         read_lock
  read_bit_1   OR2   {read_data_1 read_lock}                           read_data_1_locked
}

# Connections of the base that the patch changes
# move_loads: every load of a base signal but the scan inputs and the patch's own gates moves
# to a patch net. or_port: an output port's buffer takes a patch net, and the old net ahead of
# it becomes a base signal of the given name.
set eco_changes {
  {move_loads write_n write_taken_n}
  {or_port {ahb_hrdata[1]} read_data_1 read_data_1_locked}
}
