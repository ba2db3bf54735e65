# Written by flow/top/pdn_finish.tcl from the top's floorplan; make power_sources LEVEL=top compares it.
[power]
sources.VDD = [["M9", 21.312, 23.170], ["M9", 21.312, 28.270], ["M9", 21.312, 33.370], ["M9", 61.312, 23.170], ["M9", 61.312, 28.270], ["M9", 61.312, 33.370], ["M9", 101.312, 23.170], ["M9", 101.312, 28.270], ["M9", 101.312, 33.370], ["M9", 141.312, 23.170], ["M9", 141.312, 28.270], ["M9", 141.312, 33.370], ["M9", 181.312, 23.170], ["M9", 181.312, 28.270], ["M9", 181.312, 33.370], ["M9", 221.312, 23.170], ["M9", 221.312, 28.270], ["M9", 221.312, 33.370], ["M9", 261.312, 23.170], ["M9", 261.312, 28.270], ["M9", 261.312, 33.370], ["M9", 301.312, 23.170], ["M9", 301.312, 28.270], ["M9", 301.312, 33.370], ["M9", 341.312, 23.170], ["M9", 341.312, 28.270], ["M9", 341.312, 33.370], ["M9", 381.312, 23.170], ["M9", 381.312, 28.270], ["M9", 381.312, 33.370], ["M9", 421.312, 23.170], ["M9", 421.312, 28.270], ["M9", 421.312, 33.370], ["M9", 461.312, 23.170], ["M9", 461.312, 28.270], ["M9", 461.312, 33.370], ["M9", 501.312, 23.170], ["M9", 501.312, 28.270], ["M9", 501.312, 33.370], ["M9", 541.312, 23.170], ["M9", 541.312, 28.270], ["M9", 541.312, 33.370], ["M9", 21.312, 63.170], ["M9", 21.312, 68.270], ["M9", 21.312, 73.370], ["M9", 61.312, 63.170], ["M9", 61.312, 68.270], ["M9", 61.312, 73.370], ["M9", 101.312, 63.170], ["M9", 101.312, 68.270], ["M9", 101.312, 73.370], ["M9", 141.312, 63.170], ["M9", 141.312, 68.270], ["M9", 141.312, 73.370], ["M9", 181.312, 63.170], ["M9", 181.312, 68.270], ["M9", 181.312, 73.370], ["M9", 221.312, 63.170], ["M9", 221.312, 68.270], ["M9", 221.312, 73.370], ["M9", 261.312, 63.170], ["M9", 261.312, 68.270], ["M9", 261.312, 73.370], ["M9", 301.312, 63.170], ["M9", 301.312, 68.270], ["M9", 301.312, 73.370], ["M9", 341.312, 63.170], ["M9", 341.312, 68.270], ["M9", 341.312, 73.370], ["M9", 381.312, 63.170], ["M9", 381.312, 68.270], ["M9", 381.312, 73.370], ["M9", 421.312, 63.170], ["M9", 421.312, 68.270], ["M9", 421.312, 73.370], ["M9", 461.312, 63.170], ["M9", 461.312, 68.270], ["M9", 461.312, 73.370], ["M9", 501.312, 63.170], ["M9", 501.312, 68.270], ["M9", 501.312, 73.370], ["M9", 541.312, 63.170], ["M9", 541.312, 68.270], ["M9", 541.312, 73.370], ["M9", 21.312, 103.170], ["M9", 21.312, 108.270], ["M9", 21.312, 113.370], ["M9", 61.312, 103.170], ["M9", 61.312, 108.270], ["M9", 61.312, 113.370], ["M9", 101.312, 103.170], ["M9", 101.312, 108.270], ["M9", 101.312, 113.370], ["M9", 141.312, 103.170], ["M9", 141.312, 108.270], ["M9", 141.312, 113.370], ["M9", 181.312, 103.170], ["M9", 181.312, 108.270], ["M9", 181.312, 113.370], ["M9", 221.312, 103.170], ["M9", 221.312, 108.270], ["M9", 221.312, 113.370], ["M9", 261.312, 103.170], ["M9", 261.312, 108.270], ["M9", 261.312, 113.370], ["M9", 301.312, 103.170], ["M9", 301.312, 108.270], ["M9", 301.312, 113.370], ["M9", 341.312, 103.170], ["M9", 341.312, 108.270], ["M9", 341.312, 113.370], ["M9", 381.312, 103.170], ["M9", 381.312, 108.270], ["M9", 381.312, 113.370], ["M9", 421.312, 103.170], ["M9", 421.312, 108.270], ["M9", 421.312, 113.370], ["M9", 461.312, 103.170], ["M9", 461.312, 108.270], ["M9", 461.312, 113.370], ["M9", 501.312, 103.170], ["M9", 501.312, 108.270], ["M9", 501.312, 113.370], ["M9", 541.312, 103.170], ["M9", 541.312, 108.270], ["M9", 541.312, 113.370], ["M9", 21.312, 143.170], ["M9", 21.312, 148.270], ["M9", 21.312, 153.370], ["M9", 61.312, 143.170], ["M9", 61.312, 148.270], ["M9", 61.312, 153.370], ["M9", 101.312, 143.170], ["M9", 101.312, 148.270], ["M9", 101.312, 153.370], ["M9", 141.312, 143.170], ["M9", 141.312, 148.270], ["M9", 141.312, 153.370], ["M9", 181.312, 143.170], ["M9", 181.312, 148.270], ["M9", 181.312, 153.370], ["M9", 221.312, 143.170], ["M9", 221.312, 148.270], ["M9", 221.312, 153.370], ["M9", 245.312, 143.170], ["M9", 245.312, 148.270], ["M9", 245.312, 153.370], ["M9", 317.312, 143.170], ["M9", 317.312, 148.270], ["M9", 317.312, 153.370], ["M9", 341.312, 143.170], ["M9", 341.312, 148.270], ["M9", 341.312, 153.370], ["M9", 381.312, 143.170], ["M9", 381.312, 148.270], ["M9", 381.312, 153.370], ["M9", 421.312, 143.170], ["M9", 421.312, 148.270], ["M9", 421.312, 153.370], ["M9", 461.312, 143.170], ["M9", 461.312, 148.270], ["M9", 461.312, 153.370], ["M9", 501.312, 143.170], ["M9", 501.312, 148.270], ["M9", 501.312, 153.370], ["M9", 541.312, 143.170], ["M9", 541.312, 148.270], ["M9", 541.312, 153.370], ["M9", 21.312, 183.170], ["M9", 21.312, 188.270], ["M9", 21.312, 193.370], ["M9", 61.312, 183.170], ["M9", 61.312, 188.270], ["M9", 61.312, 193.370], ["M9", 101.312, 183.170], ["M9", 101.312, 188.270], ["M9", 101.312, 193.370], ["M9", 141.312, 183.170], ["M9", 141.312, 188.270], ["M9", 141.312, 193.370], ["M9", 181.312, 183.170], ["M9", 181.312, 188.270], ["M9", 181.312, 193.370], ["M9", 221.312, 183.170], ["M9", 221.312, 188.270], ["M9", 221.312, 193.370], ["M9", 245.312, 183.170], ["M9", 245.312, 188.270], ["M9", 245.312, 193.370], ["M9", 317.312, 183.170], ["M9", 317.312, 188.270], ["M9", 317.312, 193.370], ["M9", 341.312, 183.170], ["M9", 341.312, 188.270], ["M9", 341.312, 193.370], ["M9", 381.312, 183.170], ["M9", 381.312, 188.270], ["M9", 381.312, 193.370], ["M9", 421.312, 183.170], ["M9", 421.312, 188.270], ["M9", 421.312, 193.370], ["M9", 461.312, 183.170], ["M9", 461.312, 188.270], ["M9", 461.312, 193.370], ["M9", 501.312, 183.170], ["M9", 501.312, 188.270], ["M9", 501.312, 193.370], ["M9", 541.312, 183.170], ["M9", 541.312, 188.270], ["M9", 541.312, 193.370]]
sources.VSS = [["M9", 41.312, 8.270], ["M9", 41.312, 13.370], ["M9", 81.312, 8.270], ["M9", 81.312, 13.370], ["M9", 121.312, 8.270], ["M9", 121.312, 13.370], ["M9", 161.312, 8.270], ["M9", 161.312, 13.370], ["M9", 201.312, 8.270], ["M9", 201.312, 13.370], ["M9", 241.312, 8.270], ["M9", 241.312, 13.370], ["M9", 281.312, 8.270], ["M9", 281.312, 13.370], ["M9", 321.312, 8.270], ["M9", 321.312, 13.370], ["M9", 361.312, 8.270], ["M9", 361.312, 13.370], ["M9", 401.312, 8.270], ["M9", 401.312, 13.370], ["M9", 441.312, 8.270], ["M9", 441.312, 13.370], ["M9", 481.312, 8.270], ["M9", 481.312, 13.370], ["M9", 521.312, 8.270], ["M9", 521.312, 13.370], ["M9", 41.312, 43.170], ["M9", 41.312, 48.270], ["M9", 41.312, 53.370], ["M9", 81.312, 43.170], ["M9", 81.312, 48.270], ["M9", 81.312, 53.370], ["M9", 121.312, 43.170], ["M9", 121.312, 48.270], ["M9", 121.312, 53.370], ["M9", 161.312, 43.170], ["M9", 161.312, 48.270], ["M9", 161.312, 53.370], ["M9", 201.312, 43.170], ["M9", 201.312, 48.270], ["M9", 201.312, 53.370], ["M9", 241.312, 43.170], ["M9", 241.312, 48.270], ["M9", 241.312, 53.370], ["M9", 281.312, 43.170], ["M9", 281.312, 48.270], ["M9", 281.312, 53.370], ["M9", 321.312, 43.170], ["M9", 321.312, 48.270], ["M9", 321.312, 53.370], ["M9", 361.312, 43.170], ["M9", 361.312, 48.270], ["M9", 361.312, 53.370], ["M9", 401.312, 43.170], ["M9", 401.312, 48.270], ["M9", 401.312, 53.370], ["M9", 441.312, 43.170], ["M9", 441.312, 48.270], ["M9", 441.312, 53.370], ["M9", 481.312, 43.170], ["M9", 481.312, 48.270], ["M9", 481.312, 53.370], ["M9", 521.312, 43.170], ["M9", 521.312, 48.270], ["M9", 521.312, 53.370], ["M9", 41.312, 83.170], ["M9", 41.312, 88.270], ["M9", 41.312, 93.370], ["M9", 81.312, 83.170], ["M9", 81.312, 88.270], ["M9", 81.312, 93.370], ["M9", 121.312, 83.170], ["M9", 121.312, 88.270], ["M9", 121.312, 93.370], ["M9", 161.312, 83.170], ["M9", 161.312, 88.270], ["M9", 161.312, 93.370], ["M9", 201.312, 83.170], ["M9", 201.312, 88.270], ["M9", 201.312, 93.370], ["M9", 241.312, 83.170], ["M9", 241.312, 88.270], ["M9", 241.312, 93.370], ["M9", 281.312, 83.170], ["M9", 281.312, 88.270], ["M9", 281.312, 93.370], ["M9", 321.312, 83.170], ["M9", 321.312, 88.270], ["M9", 321.312, 93.370], ["M9", 361.312, 83.170], ["M9", 361.312, 88.270], ["M9", 361.312, 93.370], ["M9", 401.312, 83.170], ["M9", 401.312, 88.270], ["M9", 401.312, 93.370], ["M9", 441.312, 83.170], ["M9", 441.312, 88.270], ["M9", 441.312, 93.370], ["M9", 481.312, 83.170], ["M9", 481.312, 88.270], ["M9", 481.312, 93.370], ["M9", 521.312, 83.170], ["M9", 521.312, 88.270], ["M9", 521.312, 93.370], ["M9", 41.312, 123.170], ["M9", 41.312, 128.270], ["M9", 41.312, 133.370], ["M9", 81.312, 123.170], ["M9", 81.312, 128.270], ["M9", 81.312, 133.370], ["M9", 121.312, 123.170], ["M9", 121.312, 128.270], ["M9", 121.312, 133.370], ["M9", 161.312, 123.170], ["M9", 161.312, 128.270], ["M9", 161.312, 133.370], ["M9", 201.312, 123.170], ["M9", 201.312, 128.270], ["M9", 201.312, 133.370], ["M9", 241.312, 123.170], ["M9", 241.312, 128.270], ["M9", 241.312, 133.370], ["M9", 281.312, 123.170], ["M9", 281.312, 128.270], ["M9", 281.312, 133.370], ["M9", 321.312, 123.170], ["M9", 321.312, 128.270], ["M9", 321.312, 133.370], ["M9", 361.312, 123.170], ["M9", 361.312, 128.270], ["M9", 361.312, 133.370], ["M9", 401.312, 123.170], ["M9", 401.312, 128.270], ["M9", 401.312, 133.370], ["M9", 441.312, 123.170], ["M9", 441.312, 128.270], ["M9", 441.312, 133.370], ["M9", 481.312, 123.170], ["M9", 481.312, 128.270], ["M9", 481.312, 133.370], ["M9", 521.312, 123.170], ["M9", 521.312, 128.270], ["M9", 521.312, 133.370], ["M9", 41.312, 163.170], ["M9", 41.312, 168.270], ["M9", 41.312, 173.370], ["M9", 81.312, 163.170], ["M9", 81.312, 168.270], ["M9", 81.312, 173.370], ["M9", 121.312, 163.170], ["M9", 121.312, 168.270], ["M9", 121.312, 173.370], ["M9", 161.312, 163.170], ["M9", 161.312, 168.270], ["M9", 161.312, 173.370], ["M9", 201.312, 163.170], ["M9", 201.312, 168.270], ["M9", 201.312, 173.370], ["M9", 241.312, 163.170], ["M9", 241.312, 168.270], ["M9", 241.312, 173.370], ["M9", 321.312, 163.170], ["M9", 321.312, 168.270], ["M9", 321.312, 173.370], ["M9", 361.312, 163.170], ["M9", 361.312, 168.270], ["M9", 361.312, 173.370], ["M9", 401.312, 163.170], ["M9", 401.312, 168.270], ["M9", 401.312, 173.370], ["M9", 441.312, 163.170], ["M9", 441.312, 168.270], ["M9", 441.312, 173.370], ["M9", 481.312, 163.170], ["M9", 481.312, 168.270], ["M9", 481.312, 173.370], ["M9", 521.312, 163.170], ["M9", 521.312, 168.270], ["M9", 521.312, 173.370], ["M9", 41.312, 203.170], ["M9", 41.312, 208.270], ["M9", 41.312, 213.370], ["M9", 81.312, 203.170], ["M9", 81.312, 208.270], ["M9", 81.312, 213.370], ["M9", 121.312, 203.170], ["M9", 121.312, 208.270], ["M9", 121.312, 213.370], ["M9", 161.312, 203.170], ["M9", 161.312, 208.270], ["M9", 161.312, 213.370], ["M9", 201.312, 203.170], ["M9", 201.312, 208.270], ["M9", 201.312, 213.370], ["M9", 241.312, 203.170], ["M9", 241.312, 208.270], ["M9", 241.312, 213.370], ["M9", 321.312, 203.170], ["M9", 321.312, 208.270], ["M9", 321.312, 213.370], ["M9", 361.312, 203.170], ["M9", 361.312, 208.270], ["M9", 361.312, 213.370], ["M9", 401.312, 203.170], ["M9", 401.312, 208.270], ["M9", 401.312, 213.370], ["M9", 441.312, 203.170], ["M9", 441.312, 208.270], ["M9", 441.312, 213.370], ["M9", 481.312, 203.170], ["M9", 481.312, 208.270], ["M9", 481.312, 213.370], ["M9", 521.312, 203.170], ["M9", 521.312, 208.270], ["M9", 521.312, 213.370]]
sources.VDDA = [["M9", 272.312, 171.460], ["M9", 290.312, 195.460]]
sources.VSSA = [["M9", 290.312, 171.460], ["M9", 272.312, 195.460]]
