tbd_broken.v
