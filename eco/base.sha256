a8f3c4b6708e4ed4afcad3637a440b23a4fd1e95e219068b6be4bc1e1eebf199  build/ctr/final.def
