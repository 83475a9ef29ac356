# The reset keeps HREADYOUT's flop as it was, so a release after a wait state drops HREADYOUT
/if (!hresetn) begin/,/end else begin/s/ready <= 1'b1;/ready <= ready;/
