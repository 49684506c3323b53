# scan_en is held constant in func, so no path passes the slice's pin
lappend groups scan_enable in {scan_en}
