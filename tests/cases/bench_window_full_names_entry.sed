s/chosen\[i\] = ready & (next_index/chosen[i] = (next_index/
