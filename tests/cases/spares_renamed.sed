s/spare_001_buf\([ ;]\)/spare_001_buffer\1/g
