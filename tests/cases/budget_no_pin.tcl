# a port group whose pattern names no slice pin
lappend groups spare_request in {rb_spare*}
