# The top's C0 mutant survivor 25 (mutant 24 at A0): bridge_rst_n held at 1 in the logic of
# command_post, which then loads launch_post at every gated edge, the reset edges included
s/command_post <= 1'b0;/command_post <= launch_post;/
