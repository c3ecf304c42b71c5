# Timer settings of the own timing checks

# Time each input of a gate alone
# The timer slows a gate whose inputs it takes to carry one signal, as if they switched together. Sign-off's timer
# does not, and flat timing read the paths from the tiles' window flags to the window gate 18 ps worse for it.
set_joint_inputs 0
puts "timer: gate inputs timed one by one"
