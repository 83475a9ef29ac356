# The snoop scan's node of cores 56-57 against 58-59 never sees two remaining cores.
s/(pair_any\[2\*node\] && pair_any\[2\*node+1\]);/(pair_any[2*node] \&\& pair_any[2*node+1] \&\& !(width == 16 \&\& node == 14));/
