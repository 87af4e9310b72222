# Written by make views from the routed block. Do not edit.
# pin                    dir    side  layer      x_um      y_um
grid_in_data[0]          input  north M5      137.100    85.220
grid_in_data[1]          input  north M5      138.492    85.220
grid_in_data[2]          input  north M5      139.932    85.220
grid_in_data[3]          input  north M5      141.324    85.220
grid_in_data[4]          input  north M5      142.764    85.220
grid_in_data[5]          input  north M5      144.156    85.220
grid_in_data[6]          input  north M5      145.596    85.220
grid_in_data[7]          input  north M5      146.988    85.220
grid_in_data[8]          input  north M5      148.380    85.220
grid_in_data[9]          input  north M5      149.820    85.220
grid_in_data[10]         input  north M5      151.212    85.220
grid_in_data[11]         input  north M5      152.652    85.220
grid_in_data[12]         input  north M5      154.044    85.220
grid_in_data[13]         input  north M5      155.436    85.220
grid_in_data[14]         input  north M5      156.876    85.220
grid_in_data[15]         input  north M5      158.268    85.220
grid_in_data[16]         input  north M5      159.708    85.220
grid_in_data[17]         input  north M5      161.100    85.220
grid_in_data[18]         input  north M5      162.540    85.220
grid_in_data[19]         input  north M5      163.932    85.220
grid_in_data[20]         input  north M5      165.324    85.220
grid_in_data[21]         input  north M5      166.764    85.220
grid_in_data[22]         input  north M5      168.156    85.220
grid_in_data[23]         input  north M5      169.596    85.220
grid_in_data[24]         input  north M5      170.988    85.220
grid_in_data[25]         input  north M5      172.428    85.220
grid_in_data[26]         input  north M5      173.820    85.220
grid_in_data[27]         input  north M5      175.212    85.220
grid_in_data[28]         input  north M5      176.652    85.220
grid_in_data[29]         input  north M5      178.044    85.220
grid_in_data[30]         input  north M5      179.484    85.220
grid_in_data[31]         input  north M5      180.876    85.220
grid_in_data[32]         input  north M5      182.316    85.220
grid_in_data[33]         input  north M5      183.708    85.220
grid_in_data[34]         input  north M5      185.100    85.220
grid_in_data[35]         input  north M5      186.540    85.220
grid_in_data[36]         input  north M5      187.932    85.220
grid_in_data[37]         input  north M5      189.372    85.220
grid_in_data[38]         input  north M5      190.764    85.220
grid_in_data[39]         input  north M5      192.204    85.220
grid_in_data[40]         input  north M5      193.596    85.220
grid_in_data[41]         input  north M5      194.988    85.220
grid_in_data[42]         input  north M5      196.428    85.220
grid_in_data[43]         input  north M5      197.820    85.220
grid_in_data[44]         input  north M5      199.260    85.220
grid_in_data[45]         input  north M5      200.652    85.220
grid_in_data[46]         input  north M5      202.092    85.220
grid_in_data[47]         input  north M5      203.484    85.220
grid_in_data[48]         input  north M5      204.876    85.220
grid_in_data[49]         input  north M5      206.316    85.220
grid_in_data[50]         input  north M5      207.708    85.220
grid_in_data[51]         input  north M5      209.148    85.220
grid_in_data[52]         input  north M5      210.540    85.220
grid_in_data[53]         input  north M5      211.980    85.220
grid_in_data[54]         input  north M5      213.372    85.220
grid_in_data[55]         input  north M5      214.764    85.220
grid_in_data[56]         input  north M5      216.204    85.220
grid_in_data[57]         input  north M5      217.596    85.220
grid_in_data[58]         input  north M5      219.036    85.220
grid_in_data[59]         input  north M5      220.428    85.220
grid_in_data[60]         input  north M5      221.820    85.220
grid_in_data[61]         input  north M5      223.260    85.220
grid_in_data[62]         input  north M5      224.652    85.220
grid_in_data[63]         input  north M5      226.092    85.220
grid_in_ready            output north M5      227.484    85.220
grid_in_valid            input  north M5      228.924    85.220
grid_out_data[0]         output south M5      137.052     0.100
grid_out_data[1]         output south M5      138.348     0.100
grid_out_data[2]         output south M5      139.644     0.100
grid_out_data[3]         output south M5      140.940     0.100
grid_out_data[4]         output south M5      142.236     0.100
grid_out_data[5]         output south M5      143.532     0.100
grid_out_data[6]         output south M5      144.828     0.100
grid_out_data[7]         output south M5      146.124     0.100
grid_out_data[8]         output south M5      147.420     0.100
grid_out_data[9]         output south M5      148.716     0.100
grid_out_data[10]        output south M5      149.964     0.100
grid_out_data[11]        output south M5      151.260     0.100
grid_out_data[12]        output south M5      152.556     0.100
grid_out_data[13]        output south M5      153.852     0.100
grid_out_data[14]        output south M5      155.148     0.100
grid_out_data[15]        output south M5      156.444     0.100
grid_out_data[16]        output south M5      157.740     0.100
grid_out_data[17]        output south M5      159.036     0.100
grid_out_data[18]        output south M5      160.332     0.100
grid_out_data[19]        output south M5      161.628     0.100
grid_out_data[20]        output south M5      162.924     0.100
grid_out_data[21]        output south M5      164.220     0.100
grid_out_data[22]        output south M5      165.516     0.100
grid_out_data[23]        output south M5      166.812     0.100
grid_out_data[24]        output south M5      168.108     0.100
grid_out_data[25]        output south M5      169.404     0.100
grid_out_data[26]        output south M5      170.700     0.100
grid_out_data[27]        output south M5      171.996     0.100
grid_out_data[28]        output south M5      173.292     0.100
grid_out_data[29]        output south M5      174.588     0.100
grid_out_data[30]        output south M5      175.884     0.100
grid_out_data[31]        output south M5      177.180     0.100
grid_out_data[32]        output south M5      178.476     0.100
grid_out_data[33]        output south M5      179.772     0.100
grid_out_data[34]        output south M5      181.068     0.100
grid_out_data[35]        output south M5      182.364     0.100
grid_out_data[36]        output south M5      183.660     0.100
grid_out_data[37]        output south M5      184.956     0.100
grid_out_data[38]        output south M5      186.252     0.100
grid_out_data[39]        output south M5      187.548     0.100
grid_out_data[40]        output south M5      188.844     0.100
grid_out_data[41]        output south M5      190.140     0.100
grid_out_data[42]        output south M5      191.436     0.100
grid_out_data[43]        output south M5      192.732     0.100
grid_out_data[44]        output south M5      194.028     0.100
grid_out_data[45]        output south M5      195.324     0.100
grid_out_data[46]        output south M5      196.620     0.100
grid_out_data[47]        output south M5      197.868     0.100
grid_out_data[48]        output south M5      199.164     0.100
grid_out_data[49]        output south M5      200.460     0.100
grid_out_data[50]        output south M5      201.756     0.100
grid_out_data[51]        output south M5      203.052     0.100
grid_out_data[52]        output south M5      204.348     0.100
grid_out_data[53]        output south M5      205.644     0.100
grid_out_data[54]        output south M5      206.940     0.100
grid_out_data[55]        output south M5      208.236     0.100
grid_out_data[56]        output south M5      209.532     0.100
grid_out_data[57]        output south M5      210.828     0.100
grid_out_data[58]        output south M5      212.124     0.100
grid_out_data[59]        output south M5      213.420     0.100
grid_out_data[60]        output south M5      214.716     0.100
grid_out_data[61]        output south M5      216.012     0.100
grid_out_data[62]        output south M5      217.308     0.100
grid_out_data[63]        output south M5      218.604     0.100
grid_out_exponent[0]     output south M5      219.900     0.100
grid_out_exponent[1]     output south M5      221.196     0.100
grid_out_exponent[2]     output south M5      222.492     0.100
grid_out_exponent[3]     output south M5      223.788     0.100
grid_out_exponent[4]     output south M5      225.084     0.100
grid_out_exponent[5]     output south M5      226.380     0.100
grid_out_ready           input  south M5      227.676     0.100
grid_out_valid           output south M5      228.972     0.100
axi_clk                  input  west  M4        0.100     3.324
clk                      input  west  M4        0.100     3.612
done_irq                 output west  M4        0.100     3.900
rst_n                    input  west  M4        0.100     4.188
s_axi_araddr[0]          input  west  M4        0.100     4.476
s_axi_araddr[1]          input  west  M4        0.100     4.764
s_axi_araddr[2]          input  west  M4        0.100     5.052
s_axi_araddr[3]          input  west  M4        0.100     5.340
s_axi_araddr[4]          input  west  M4        0.100     5.628
s_axi_araddr[5]          input  west  M4        0.100     5.916
s_axi_araddr[6]          input  west  M4        0.100     6.204
s_axi_araddr[7]          input  west  M4        0.100     6.492
s_axi_araddr[8]          input  west  M4        0.100     6.780
s_axi_araddr[9]          input  west  M4        0.100     7.068
s_axi_araddr[10]         input  west  M4        0.100     7.356
s_axi_araddr[11]         input  west  M4        0.100     7.644
s_axi_aresetn            input  west  M4        0.100     7.932
s_axi_arready            output west  M4        0.100     8.220
s_axi_arvalid            input  west  M4        0.100     8.508
s_axi_awaddr[0]          input  west  M4        0.100     8.796
s_axi_awaddr[1]          input  west  M4        0.100     9.084
s_axi_awaddr[2]          input  west  M4        0.100     9.372
s_axi_awaddr[3]          input  west  M4        0.100     9.660
s_axi_awaddr[4]          input  west  M4        0.100     9.948
s_axi_awaddr[5]          input  west  M4        0.100    10.236
s_axi_awaddr[6]          input  west  M4        0.100    10.524
s_axi_awaddr[7]          input  west  M4        0.100    10.860
s_axi_awaddr[8]          input  west  M4        0.100    11.148
s_axi_awaddr[9]          input  west  M4        0.100    11.436
s_axi_awaddr[10]         input  west  M4        0.100    11.724
s_axi_awaddr[11]         input  west  M4        0.100    12.012
s_axi_awready            output west  M4        0.100    12.300
s_axi_awvalid            input  west  M4        0.100    12.588
s_axi_bready             input  west  M4        0.100    12.876
s_axi_bresp[0]           output west  M4        0.100    13.164
s_axi_bresp[1]           output west  M4        0.100    13.452
s_axi_bvalid             output west  M4        0.100    13.740
s_axi_rdata[0]           output west  M4        0.100    14.028
s_axi_rdata[1]           output west  M4        0.100    14.316
s_axi_rdata[2]           output west  M4        0.100    14.604
s_axi_rdata[3]           output west  M4        0.100    14.892
s_axi_rdata[4]           output west  M4        0.100    15.180
s_axi_rdata[5]           output west  M4        0.100    15.468
s_axi_rdata[6]           output west  M4        0.100    15.756
s_axi_rdata[7]           output west  M4        0.100    16.044
s_axi_rdata[8]           output west  M4        0.100    16.332
s_axi_rdata[9]           output west  M4        0.100    16.620
s_axi_rdata[10]          output west  M4        0.100    16.908
s_axi_rdata[11]          output west  M4        0.100    17.196
s_axi_rdata[12]          output west  M4        0.100    17.484
s_axi_rdata[13]          output west  M4        0.100    17.772
s_axi_rdata[14]          output west  M4        0.100    18.060
s_axi_rdata[15]          output west  M4        0.100    18.348
s_axi_rdata[16]          output west  M4        0.100    18.636
s_axi_rdata[17]          output west  M4        0.100    18.924
s_axi_rdata[18]          output west  M4        0.100    19.260
s_axi_rdata[19]          output west  M4        0.100    19.548
s_axi_rdata[20]          output west  M4        0.100    19.836
s_axi_rdata[21]          output west  M4        0.100    20.124
s_axi_rdata[22]          output west  M4        0.100    20.412
s_axi_rdata[23]          output west  M4        0.100    20.700
s_axi_rdata[24]          output west  M4        0.100    20.988
s_axi_rdata[25]          output west  M4        0.100    21.276
s_axi_rdata[26]          output west  M4        0.100    21.564
s_axi_rdata[27]          output west  M4        0.100    21.852
s_axi_rdata[28]          output west  M4        0.100    22.140
s_axi_rdata[29]          output west  M4        0.100    22.428
s_axi_rdata[30]          output west  M4        0.100    22.716
s_axi_rdata[31]          output west  M4        0.100    23.004
s_axi_rready             input  west  M4        0.100    23.292
s_axi_rresp[0]           output west  M4        0.100    23.580
s_axi_rresp[1]           output west  M4        0.100    23.868
s_axi_rvalid             output west  M4        0.100    24.156
s_axi_wdata[0]           input  west  M4        0.100    24.444
s_axi_wdata[1]           input  west  M4        0.100    24.732
s_axi_wdata[2]           input  west  M4        0.100    25.020
s_axi_wdata[3]           input  west  M4        0.100    25.308
s_axi_wdata[4]           input  west  M4        0.100    25.596
s_axi_wdata[5]           input  west  M4        0.100    25.884
s_axi_wdata[6]           input  west  M4        0.100    26.172
s_axi_wdata[7]           input  west  M4        0.100    26.460
s_axi_wdata[8]           input  west  M4        0.100    26.748
s_axi_wdata[9]           input  west  M4        0.100    27.036
s_axi_wdata[10]          input  west  M4        0.100    27.372
s_axi_wdata[11]          input  west  M4        0.100    27.660
s_axi_wdata[12]          input  west  M4        0.100    27.948
s_axi_wdata[13]          input  west  M4        0.100    28.236
s_axi_wdata[14]          input  west  M4        0.100    28.524
s_axi_wdata[15]          input  west  M4        0.100    28.812
s_axi_wdata[16]          input  west  M4        0.100    29.100
s_axi_wdata[17]          input  west  M4        0.100    29.388
s_axi_wdata[18]          input  west  M4        0.100    29.676
s_axi_wdata[19]          input  west  M4        0.100    29.964
s_axi_wdata[20]          input  west  M4        0.100    30.252
s_axi_wdata[21]          input  west  M4        0.100    30.540
s_axi_wdata[22]          input  west  M4        0.100    30.828
s_axi_wdata[23]          input  west  M4        0.100    31.116
s_axi_wdata[24]          input  west  M4        0.100    31.404
s_axi_wdata[25]          input  west  M4        0.100    31.692
s_axi_wdata[26]          input  west  M4        0.100    31.980
s_axi_wdata[27]          input  west  M4        0.100    32.268
s_axi_wdata[28]          input  west  M4        0.100    32.556
s_axi_wdata[29]          input  west  M4        0.100    32.844
s_axi_wdata[30]          input  west  M4        0.100    33.132
s_axi_wdata[31]          input  west  M4        0.100    33.420
s_axi_wready             output west  M4        0.100    33.708
s_axi_wstrb[0]           input  west  M4        0.100    33.996
s_axi_wstrb[1]           input  west  M4        0.100    34.284
s_axi_wstrb[2]           input  west  M4        0.100    34.572
s_axi_wstrb[3]           input  west  M4        0.100    34.860
s_axi_wvalid             input  west  M4        0.100    35.148
scan_en                  input  west  M4        0.100    35.484
scan_in[0]               input  west  M4        0.100    35.772
scan_in[1]               input  west  M4        0.100    36.060
scan_in[2]               input  west  M4        0.100    36.348
scan_in[3]               input  west  M4        0.100    36.636
scan_in[4]               input  west  M4        0.100    36.924
scan_in[5]               input  west  M4        0.100    37.212
scan_in[6]               input  west  M4        0.100    37.500
scan_in[7]               input  west  M4        0.100    37.788
scan_out[0]              output west  M4        0.100    38.076
scan_out[1]              output west  M4        0.100    38.364
scan_out[2]              output west  M4        0.100    38.652
scan_out[3]              output west  M4        0.100    38.940
scan_out[4]              output west  M4        0.100    39.228
scan_out[5]              output west  M4        0.100    39.516
scan_out[6]              output west  M4        0.100    39.804
scan_out[7]              output west  M4        0.100    40.092
