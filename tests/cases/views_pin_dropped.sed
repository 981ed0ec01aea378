# Drop the rsp_valid pin
/^  PIN rsp_valid$/,/^  END rsp_valid$/d
