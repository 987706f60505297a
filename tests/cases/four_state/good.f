tbd_good.v
