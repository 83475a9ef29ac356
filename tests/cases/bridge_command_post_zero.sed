# command_post stuck at 0: every command is carried out on the top's own registers
s/command_post <= launch_post;/command_post <= 1'b0;/
