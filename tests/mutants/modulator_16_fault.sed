s/count_mask\[k\] = (k + 2 < 32'(decim));/count_mask[k] = (k + 2 < 32'(k == 6 ? decim | 4'd4 : decim));/
